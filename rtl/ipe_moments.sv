// ===========================================================================
// ipe_moments.sv : charge-weighted moment sums of the cleaned image
// ===========================================================================

module ipe_moments
  import ipe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Third-pass pixel pairs from the cleaning unit
  input  logic        pair_valid,
  input  logic        pair_first,
  input  logic        pair_last,
  input  logic        pair_row_odd,
  input  logic [3:0]  pair_column,
  input  logic [1:0]  pair_accept,
  input  logic [31:0] pair_charge,
  input  logic [15:0] pair_time,
  input  logic        slot_end,

  // Sums
  output logic [25:0] mom_q,
  output logic [31:0] mom_su,
  output logic [30:0] mom_sv,
  output logic [33:0] mom_st,
  output logic [37:0] mom_suu,
  output logic [35:0] mom_svv,
  output logic [36:0] mom_suv,
  output logic [39:0] mom_sut,
  output logic [38:0] mom_svt,
  output logic [10:0] npix,
  output logic [15:0] qmax
);

  // A pair holds the even pixel (charge a, time te, u = w) and the odd pixel
  // (charge b, time to, u = w + 2) of one row, with w = 4 * column + parity:
  //   q     = a + b
  //   q u   = w (a + b) + 2b
  //   q u^2 = w m + 4b, with m = w (a + b) + 4b
  //   q t   = a te + b to
  //   q u t = w (a te + b to) + 2 b to
  // so every product past stage 1 has the 4-bit column as a factor.
  //
  // The v sums need no product. With P(r) the running total of a sum X
  // after row r, Z = sum over r of P(r) = 32 X - sum(X v), and
  // Y = 2 * sum over r of Z(r) = 1056 X - 65 sum(X v) + sum(X v^2).

  localparam int LOW_WIDTH = 20;

  logic [15:0] charge_even;
  logic [15:0] charge_odd;

  assign charge_even = pair_charge[15:0];
  assign charge_odd  = pair_charge[31:16];

  // ---------------------------------------------------------------------------
  // Stage 1: charge sum, time products, pair peak
  // ---------------------------------------------------------------------------

  logic [16:0] s1_charge_sum;
  logic [15:0] s1_charge_odd;
  logic        s1_row_odd;
  logic [3:0]  s1_column;
  logic [19:0] s1_even_time_low;
  logic [19:0] s1_even_time_high;
  logic [19:0] s1_odd_time_low;
  logic [19:0] s1_odd_time_high;
  logic [15:0] s1_peak;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_charge_sum     <= '0;
      s1_charge_odd     <= '0;
      s1_row_odd        <= 1'b0;
      s1_column         <= '0;
      s1_even_time_low  <= '0;
      s1_even_time_high <= '0;
      s1_odd_time_low   <= '0;
      s1_odd_time_high  <= '0;
      s1_peak           <= '0;
    end else begin
      s1_charge_sum     <= 17'(charge_even) + 17'(charge_odd);
      s1_charge_odd     <= charge_odd;
      s1_row_odd        <= pair_row_odd;
      s1_column         <= pair_column;
      s1_even_time_low  <= charge_even * pair_time[3:0];
      s1_even_time_high <= charge_even * pair_time[7:4];
      s1_odd_time_low   <= charge_odd * pair_time[11:8];
      s1_odd_time_high  <= charge_odd * pair_time[15:12];
      s1_peak           <= (charge_odd > charge_even) ? charge_odd : charge_even;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: column times charge sum, whole time products
  // ---------------------------------------------------------------------------

  logic [20:0] s2_column_charge;
  logic [16:0] s2_charge_sum;
  logic [15:0] s2_charge_odd;
  logic        s2_row_odd;
  logic [3:0]  s2_column;
  logic [23:0] s2_even_time;
  logic [23:0] s2_odd_time;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_column_charge <= '0;
      s2_charge_sum    <= '0;
      s2_charge_odd    <= '0;
      s2_row_odd       <= 1'b0;
      s2_column        <= '0;
      s2_even_time     <= '0;
      s2_odd_time      <= '0;
    end else begin
      s2_column_charge <= s1_column * s1_charge_sum;
      s2_charge_sum    <= s1_charge_sum;
      s2_charge_odd    <= s1_charge_odd;
      s2_row_odd       <= s1_row_odd;
      s2_column        <= s1_column;
      s2_even_time     <= 24'(s1_even_time_low) + {s1_even_time_high, 4'b0};
      s2_odd_time      <= 24'(s1_odd_time_low) + {s1_odd_time_high, 4'b0};
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3: q u term, square base m, q t term
  // ---------------------------------------------------------------------------

  logic [22:0] weighted_charge;

  assign weighted_charge = {s2_column_charge, 2'b0} + (s2_row_odd ? 23'(s2_charge_sum) : 23'd0);

  logic [22:0] s3_u_term;
  logic [22:0] s3_square_base;
  logic [24:0] s3_time_term;
  logic [23:0] s3_odd_time;
  logic [15:0] s3_charge_odd;
  logic        s3_row_odd;
  logic [3:0]  s3_column;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_u_term      <= '0;
      s3_square_base <= '0;
      s3_time_term   <= '0;
      s3_odd_time    <= '0;
      s3_charge_odd  <= '0;
      s3_row_odd     <= 1'b0;
      s3_column      <= '0;
    end else begin
      s3_u_term      <= weighted_charge + 23'({s2_charge_odd, 1'b0});
      s3_square_base <= weighted_charge + 23'({s2_charge_odd, 2'b0});
      s3_time_term   <= 25'(s2_even_time) + 25'(s2_odd_time);
      s3_odd_time    <= s2_odd_time;
      s3_charge_odd  <= s2_charge_odd;
      s3_row_odd     <= s2_row_odd;
      s3_column      <= s2_column;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 4: column products for q u^2 and q u t
  // ---------------------------------------------------------------------------

  logic [26:0] s4_column_square;
  logic [23:0] s4_square_rest;
  logic [28:0] s4_column_time;
  logic [25:0] s4_time_rest;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_column_square <= '0;
      s4_square_rest   <= '0;
      s4_column_time   <= '0;
      s4_time_rest     <= '0;
    end else begin
      s4_column_square <= s3_column * s3_square_base;
      s4_square_rest   <= (s3_row_odd ? 24'(s3_square_base) : 24'd0) + 24'({s3_charge_odd, 2'b0});
      s4_column_time   <= s3_column * s3_time_term;
      s4_time_rest     <= (s3_row_odd ? 26'(s3_time_term) : 26'd0) + {s3_odd_time, 1'b0};
    end
  end

  // ---------------------------------------------------------------------------
  // Row ends and finishing steps
  // ---------------------------------------------------------------------------

  // row_end[k] marks the last pair of a row in stage k
  logic [5:1] row_end;
  logic [3:0] finish_step;
  logic       finished;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_end <= '0;
    end else begin
      row_end <= {row_end[4:1], pair_valid && pair_column == 4'd15};
    end
  end

  // Step k is cycle k after the last pair; all sums of the passes are in by step 6
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish_step <= '0;
      finished    <= 1'b0;
    end else begin
      if (pair_last) begin
        finish_step <= 4'd1;
      end else if (finish_step == 4'd11) begin
        finish_step <= 4'd0;
      end else if (finish_step != 4'd0) begin
        finish_step <= finish_step + 1'b1;
      end

      if (pair_first) begin
        finished <= 1'b0;
      end else if (finish_step == 4'd11) begin
        finished <= 1'b1;
      end
    end
  end

  logic step_6;
  logic step_7;
  logic step_8;
  logic step_9;
  logic step_10;
  logic step_11;

  assign step_6  = finish_step == 4'd6;
  assign step_7  = finish_step == 4'd7;
  assign step_8  = finish_step == 4'd8;
  assign step_9  = finish_step == 4'd9;
  assign step_10 = finish_step == 4'd10;
  assign step_11 = finish_step == 4'd11;

  // ---------------------------------------------------------------------------
  // Accumulators over the pixels
  // ---------------------------------------------------------------------------

  logic [25:0] sum_q;
  logic [31:0] sum_u;
  logic [33:0] sum_t;
  logic [37:0] sum_uu;
  logic [39:0] sum_ut;

  ipe_moments_accumulator #(.WIDTH(26), .LOW_WIDTH(LOW_WIDTH)) u_sum_q (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (pair_first),
    .low_enable  (1'b1),
    .high_enable (1'b1),
    .low_negate  (1'b0),
    .high_negate (1'b0),
    .carry_in    (1'b0),
    .first       (26'(s1_charge_sum)),
    .second      (26'd0),
    .sum         (sum_q)
  );

  ipe_moments_accumulator #(.WIDTH(32), .LOW_WIDTH(LOW_WIDTH)) u_sum_u (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (pair_first),
    .low_enable  (1'b1),
    .high_enable (1'b1),
    .low_negate  (1'b0),
    .high_negate (1'b0),
    .carry_in    (1'b0),
    .first       (32'(s3_u_term)),
    .second      (32'd0),
    .sum         (sum_u)
  );

  ipe_moments_accumulator #(.WIDTH(34), .LOW_WIDTH(LOW_WIDTH)) u_sum_t (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (pair_first),
    .low_enable  (1'b1),
    .high_enable (1'b1),
    .low_negate  (1'b0),
    .high_negate (1'b0),
    .carry_in    (1'b0),
    .first       (34'(s3_time_term)),
    .second      (34'd0),
    .sum         (sum_t)
  );

  ipe_moments_accumulator #(.WIDTH(38), .LOW_WIDTH(LOW_WIDTH)) u_sum_uu (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (pair_first),
    .low_enable  (1'b1),
    .high_enable (1'b1),
    .low_negate  (1'b0),
    .high_negate (1'b0),
    .carry_in    (1'b0),
    .first       (38'({s4_column_square, 2'b0})),
    .second      (38'(s4_square_rest)),
    .sum         (sum_uu)
  );

  ipe_moments_accumulator #(.WIDTH(40), .LOW_WIDTH(LOW_WIDTH)) u_sum_ut (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (pair_first),
    .low_enable  (1'b1),
    .high_enable (1'b1),
    .low_negate  (1'b0),
    .high_negate (1'b0),
    .carry_in    (1'b0),
    .first       (40'({s4_column_time, 2'b0})),
    .second      (40'(s4_time_rest)),
    .sum         (sum_ut)
  );

  // ---------------------------------------------------------------------------
  // Accumulators over the rows
  // ---------------------------------------------------------------------------

  // Each adds its source at row ends, low half one cycle after the source's
  // low half settles and high half one cycle later, and is turned into the
  // v sum by 32 X - Z at steps 10 and 11.

  logic [30:0] prefix_q;
  logic [36:0] prefix_u;
  logic [38:0] prefix_t;
  logic [36:0] prefix_twice;

  ipe_moments_accumulator #(.WIDTH(31), .LOW_WIDTH(LOW_WIDTH), .DELAY_HIGH(1'b0)) u_prefix_q (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (pair_first),
    .low_enable  (row_end[2] || step_10),
    .high_enable (row_end[3] || step_11),
    .low_negate  (step_10),
    .high_negate (step_11),
    .carry_in    (step_10),
    .first       ((step_10 || step_11) ? {sum_q, 5'b0} : 31'(sum_q)),
    .second      (31'd0),
    .sum         (prefix_q)
  );

  ipe_moments_accumulator #(.WIDTH(37), .LOW_WIDTH(LOW_WIDTH), .DELAY_HIGH(1'b0)) u_prefix_u (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (pair_first),
    .low_enable  (row_end[4] || step_10),
    .high_enable (row_end[5] || step_11),
    .low_negate  (step_10),
    .high_negate (step_11),
    .carry_in    (step_10),
    .first       ((step_10 || step_11) ? {sum_u, 5'b0} : 37'(sum_u)),
    .second      (37'd0),
    .sum         (prefix_u)
  );

  ipe_moments_accumulator #(.WIDTH(39), .LOW_WIDTH(LOW_WIDTH), .DELAY_HIGH(1'b0)) u_prefix_t (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (pair_first),
    .low_enable  (row_end[4] || step_10),
    .high_enable (row_end[5] || step_11),
    .low_negate  (step_10),
    .high_negate (step_11),
    .carry_in    (step_10),
    .first       ((step_10 || step_11) ? {sum_t, 5'b0} : 39'(sum_t)),
    .second      (39'd0),
    .sum         (prefix_t)
  );

  // Y takes 2 Z at row ends, then 1024 Q - 64 Z - Z at steps 6 to 9, which
  // leaves the v^2 sum. This must finish before Z is turned into its v sum.
  logic [36:0] twice_row_end;
  logic [36:0] twice_charge;
  logic [36:0] twice_minus_64;
  logic [36:0] twice_minus_1;
  logic [36:0] twice_low;
  logic [36:0] twice_high;

  assign twice_row_end  = 37'({prefix_q, 1'b0});
  assign twice_charge   = 37'({sum_q, 10'b0});
  assign twice_minus_64 = ~{prefix_q, 6'b0};
  assign twice_minus_1  = ~37'(prefix_q);

  always_comb begin
    twice_low = twice_row_end;
    if (step_6) begin
      twice_low = twice_charge;
    end else if (step_7) begin
      twice_low = twice_minus_64;
    end else if (step_8) begin
      twice_low = twice_minus_1;
    end
  end

  always_comb begin
    twice_high = twice_row_end;
    if (step_7) begin
      twice_high = twice_charge;
    end else if (step_8) begin
      twice_high = twice_minus_64;
    end else if (step_9) begin
      twice_high = twice_minus_1;
    end
  end

  ipe_moments_accumulator #(.WIDTH(37), .LOW_WIDTH(LOW_WIDTH), .DELAY_HIGH(1'b0)) u_prefix_twice (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (pair_first),
    .low_enable  (row_end[3] || step_6 || step_7 || step_8),
    .high_enable (row_end[4] || step_7 || step_8 || step_9),
    .low_negate  (1'b0),
    .high_negate (1'b0),
    .carry_in    (step_7 || step_8),
    .first       ({twice_high[36:LOW_WIDTH], twice_low[LOW_WIDTH-1:0]}),
    .second      (37'd0),
    .sum         (prefix_twice)
  );

  // ---------------------------------------------------------------------------
  // Pixel count and largest charge
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      npix <= '0;
    end else begin
      npix <= (pair_first ? 11'd0 : npix) + 11'(pair_accept[0]) + 11'(pair_accept[1]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      qmax <= '0;
    end else if (pair_first) begin
      qmax <= '0;
    end else if (s1_peak > qmax) begin
      qmax <= s1_peak;
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  assign mom_q   = sum_q;
  assign mom_su  = sum_u;
  assign mom_st  = sum_t;
  assign mom_suu = sum_uu;
  assign mom_sut = sum_ut;
  assign mom_sv  = prefix_q;
  assign mom_suv = prefix_u;
  assign mom_svt = prefix_t;
  assign mom_svv = prefix_twice[35:0];

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // The sums are final before the cleaning slot closes
  assert property (@(posedge clk) disable iff (!rst_n) !(slot_end && !finished));

endmodule
