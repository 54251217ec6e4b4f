// ===========================================================================
// ipe_parameters.sv : image parameters and record words
// ===========================================================================

module ipe_parameters
  import ipe_pkg::*;
  import ipe_parameters_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,

  // Moment sums
  input  logic [25:0]  mom_q,
  input  logic [31:0]  mom_su,
  input  logic [30:0]  mom_sv,
  input  logic [33:0]  mom_st,
  input  logic [37:0]  mom_suu,
  input  logic [35:0]  mom_svv,
  input  logic [36:0]  mom_suv,
  input  logic [39:0]  mom_sut,
  input  logic [38:0]  mom_svt,
  input  logic [10:0]  npix,
  input  logic [15:0]  qmax,

  // Event
  input  logic [10:0]  n_seeds,
  input  logic [15:0]  event_number,
  input  logic [31:0]  thresholds,
  input  logic [10:0]  sat_count,

  output logic [255:0] record,
  output logic         done
);

  // ---------------------------------------------------------------------------
  // Sequencer and engine
  // ---------------------------------------------------------------------------

  operation_t            operation;
  logic                  loading;
  logic                  iterating;
  logic [5:0]            iteration;
  logic                  shift_enable;
  logic [WIDE_BITS-1:0]  x;
  logic [WIDE_BITS-1:0]  y;
  logic [Z_BITS-1:0]     z;

  logic [STORE_BITS-1:0] store_a;
  logic [STORE_BITS-1:0] store_b;
  logic [STORE_BITS-1:0] store_c;
  logic [STORE_BITS-1:0] store_d;
  logic [STORE_BITS-1:0] store_e;
  logic                  sign_c;
  logic                  sign_d;
  logic                  sign_e;
  logic [15:0]           theta;

  ipe_parameters_sequencer u_sequencer (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start),
    .operation (operation),
    .loading   (loading),
    .iterating (iterating),
    .iteration (iteration),
    .done      (done)
  );

  ipe_parameters_engine u_engine (
    .clk          (clk),
    .rst_n        (rst_n),
    .operation    (operation),
    .loading      (loading),
    .iterating    (iterating),
    .iteration    (iteration),
    .shift_enable (shift_enable),
    .mom_q        (mom_q),
    .mom_su       (mom_su),
    .mom_sv       (mom_sv),
    .mom_st       (mom_st),
    .mom_suu      (mom_suu),
    .mom_svv      (mom_svv),
    .mom_suv      (mom_suv),
    .mom_sut      (mom_sut),
    .mom_svt      (mom_svt),
    .store_a      (store_a),
    .store_b      (store_b),
    .store_c      (store_c),
    .store_d      (store_d),
    .store_e      (store_e),
    .sign_c       (sign_c),
    .sign_d       (sign_d),
    .sign_e       (sign_e),
    .theta        (theta),
    .x            (x),
    .y            (y),
    .z            (z)
  );

  // ---------------------------------------------------------------------------
  // Size and zero tests on Y
  // ---------------------------------------------------------------------------

  function automatic logic [6:0] bit_length(logic [WIDE_BITS-1:0] value);
    logic [6:0] length;
    length = '0;
    for (int k = 0; k < WIDE_BITS; k++) begin
      if (value[k]) begin
        length = 7'(k + 1);
      end
    end
    return length;
  endfunction

  logic       y_zero;
  logic [6:0] y_length;
  logic [6:0] size_candidate;
  logic       size_update;

  assign y_zero         = y == '0;
  assign y_length       = bit_length(y);
  assign size_candidate = y_length + 7'((operation.capture == CAP_SIZE_DOUBLE) && !y_zero);
  assign size_update    = loading && ((operation.capture == CAP_SUM_AB)
                                   || (operation.capture == CAP_SIZE)
                                   || (operation.capture == CAP_SIZE_DOUBLE));

  // ---------------------------------------------------------------------------
  // Normalization shift
  // ---------------------------------------------------------------------------

  logic [6:0] size_bits;
  logic [4:0] half_shift;
  logic       normalizing;

  assign normalizing = iterating && (operation.kind == OP_NORM) && (size_bits > 7'd30 + {1'b0, half_shift, 1'b0});

  always_comb begin
    if (operation.kind == OP_SHL) begin
      shift_enable = iteration <= 6'(half_shift);
    end
    else begin
      shift_enable = iteration < 6'(half_shift);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      size_bits  <= '0;
      half_shift <= '0;
    end
    else if (start) begin
      size_bits  <= '0;
      half_shift <= '0;
    end
    else if (size_update && (size_candidate > size_bits)) begin
      size_bits <= size_candidate;
    end
    else if (normalizing) begin
      half_shift <= half_shift + 5'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Operand store
  // ---------------------------------------------------------------------------

  logic [STORE_BITS-1:0] y_store;
  logic                  sign_y;

  assign y_store = y[STORE_BITS-1:0];

  // Stored magnitudes follow every rise of the normalization shift
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_a <= '0;
      store_b <= '0;
      store_c <= '0;
      store_d <= '0;
      store_e <= '0;
    end
    else if (normalizing) begin
      store_a <= store_a >> 2;
      store_b <= store_b >> 2;
      store_c <= store_c >> 2;
      store_d <= store_d >> 2;
      store_e <= store_e >> 2;
    end
    else if (loading) begin
      case (operation.capture)
        CAP_STORE_A, CAP_TRACE:             store_a <= y_store;
        CAP_STORE_B, CAP_MAGNITUDE:         store_b <= y_store;
        CAP_LAMBDA2:                        store_b <= y[WIDE_BITS-1] ? '0 : y_store >> 1;
        CAP_STORE_C, CAP_RC:                store_c <= y_store;
        CAP_LAMBDA1:                        store_c <= y_store >> 1;
        CAP_STORE_D, CAP_RD:                store_d <= y_store;
        CAP_GRADIENT_MAGNITUDE:             store_d <= y_store;
        CAP_STORE_E, CAP_RE:                store_e <= y_store;
        default: begin
        end
      endcase
    end
  end

  // Signs of the numerators, kept in sign and magnitude until normalized
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sign_y <= 1'b0;
      sign_c <= 1'b0;
      sign_d <= 1'b0;
      sign_e <= 1'b0;
    end
    else begin
      if (iterating && (operation.kind == OP_ALU) && (operation.sub == SUB_IF_Y_NEGATIVE)) begin
        sign_y <= y[WIDE_BITS-1];
      end
      if (loading && (operation.capture == CAP_STORE_C)) begin
        sign_c <= sign_y;
      end
      if (loading && (operation.capture == CAP_STORE_D)) begin
        sign_d <= sign_y;
      end
      if (loading && (operation.capture == CAP_STORE_E)) begin
        sign_e <= sign_y;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Image class
  // ---------------------------------------------------------------------------

  logic sum_zero;
  logic c_zero;
  logic a_equals_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_zero   <= 1'b0;
      c_zero     <= 1'b0;
      a_equals_b <= 1'b0;
    end
    else if (loading) begin
      case (operation.capture)
        CAP_SUM_AB: sum_zero   <= y_zero;
        CAP_C:      c_zero     <= y_zero;
        CAP_ROUND:  a_equals_b <= y_zero;
        default: begin
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------

  logic [15:0] mean_time;
  logic [15:0] cog_x;
  logic [15:0] cog_y;
  logic [15:0] length;
  logic        length_clipped;
  logic [15:0] width;
  logic        width_clipped;
  logic [14:0] gradient_magnitude;
  logic        gradient_clipped;
  logic        gradient_negative;
  logic        lambda1_zero;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      theta              <= '0;
      mean_time          <= '0;
      cog_x              <= '0;
      cog_y              <= '0;
      length             <= '0;
      length_clipped     <= 1'b0;
      width              <= '0;
      width_clipped      <= 1'b0;
      gradient_magnitude <= '0;
      gradient_clipped   <= 1'b0;
      gradient_negative  <= 1'b0;
      lambda1_zero       <= 1'b0;
    end
    else if (loading) begin
      case (operation.capture)
        // Half the vectoring angle, in 2^-16 turn, wrapped to -90..+90 degrees
        CAP_THETA: begin
          theta <= {z[23], z[23:9]};
        end
        CAP_LENGTH: begin
          length         <= z[15:0];
          length_clipped <= z[16];
        end
        CAP_WIDTH: begin
          width         <= z[15:0];
          width_clipped <= z[16];
        end
        CAP_GRADIENT: begin
          gradient_magnitude <= z[14:0];
          gradient_clipped   <= z[16] || z[15];
          lambda1_zero       <= store_c == '0;
        end
        CAP_COG_X: begin
          cog_x <= z[15:0];
        end
        CAP_COG_Y: begin
          cog_y <= y[15:0];
        end
        CAP_MEAN_TIME: begin
          mean_time <= z[15:0];
        end
        default: begin
        end
      endcase
      if (operation.x_load == XL_MAGNITUDE) begin
        gradient_negative <= x[XY_BITS-1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Event fields
  // ---------------------------------------------------------------------------

  logic [15:0] event_number_held;
  logic [10:0] npix_held;
  logic [10:0] sat_count_held;
  logic [25:0] size_held;
  logic [31:0] thresholds_held;
  logic [10:0] n_seeds_held;
  logic [15:0] qmax_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_number_held <= '0;
      npix_held         <= '0;
      sat_count_held    <= '0;
      size_held         <= '0;
      thresholds_held   <= '0;
      n_seeds_held      <= '0;
      qmax_held         <= '0;
    end
    else if (loading && (operation.capture == CAP_MEAN_TIME)) begin
      event_number_held <= event_number;
      npix_held         <= npix;
      sat_count_held    <= sat_count;
      size_held         <= mom_q;
      thresholds_held   <= thresholds;
      n_seeds_held      <= n_seeds;
      qmax_held         <= qmax;
    end
  end

  // ---------------------------------------------------------------------------
  // Record words
  // ---------------------------------------------------------------------------

  logic        empty;
  logic        no_spread;
  logic        round_image;
  logic        normal_image;
  logic        spread;
  logic        gradient_valid;
  logic        clipped;
  logic [15:0] gradient_limited;
  logic [15:0] gradient;

  assign empty          = size_held == '0;
  assign no_spread      = !empty && sum_zero;
  assign spread         = !empty && !no_spread;
  assign round_image    = spread && a_equals_b && c_zero;
  assign normal_image   = spread && !round_image;
  assign gradient_valid = normal_image && !lambda1_zero;

  assign gradient_limited = gradient_clipped ? 16'd32767 : {1'b0, gradient_magnitude};
  assign gradient         = gradient_negative ? -gradient_limited : gradient_limited;
  assign clipped          = spread && (length_clipped || width_clipped || (gradient_valid && gradient_clipped));

  assign record[15:0]    = event_number_held;
  assign record[26:16]   = npix_held;
  assign record[37:27]   = sat_count_held;
  assign record[41:38]   = {clipped, round_image, no_spread, empty};
  assign record[47:42]   = '0;
  assign record[63:48]   = empty ? '0 : mean_time;

  assign record[89:64]   = size_held;
  assign record[95:90]   = '0;
  assign record[111:96]  = empty ? '0 : cog_x;
  assign record[127:112] = empty ? '0 : cog_y;

  assign record[143:128] = !spread ? '0 : length_clipped ? 16'hFFFF : length;
  assign record[159:144] = !spread ? '0 : width_clipped ? 16'hFFFF : width;
  assign record[175:160] = normal_image ? theta : '0;
  assign record[191:176] = gradient_valid ? gradient : '0;

  assign record[223:192] = thresholds_held;
  assign record[234:224] = n_seeds_held;
  assign record[239:235] = '0;
  assign record[255:240] = qmax_held;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  logic [XY_BITS-1:0] residual;
  logic [XY_BITS-1:0] residual_bound;
  logic [STORE_BITS-1:0] root_operand;

  assign residual       = y[XY_BITS-1] ? -y[XY_BITS-1:0] : y[XY_BITS-1:0];
  assign residual_bound = (signed'(x[XY_BITS-1:0]) >>> 22) + XY_BITS'(64);
  assign root_operand   = (operation.x_load == XL_RB16) ? store_b : store_c;

  magnitude_positive: assert property (@(posedge clk) disable iff (!rst_n)
    !(loading && (operation.kind == OP_SHR)) || !y[WIDE_BITS-1]);

  magnitude_normalized: assert property (@(posedge clk) disable iff (!rst_n)
    !(loading && (operation.capture inside {CAP_STORE_A, CAP_STORE_B, CAP_STORE_C, CAP_STORE_D, CAP_STORE_E}))
      || (y[WIDE_BITS-1:30] == '0));

  normalized: assert property (@(posedge clk) disable iff (!rst_n)
    !(loading && (operation.capture == CAP_RC)) || (size_bits <= 7'd30 + {1'b0, half_shift, 1'b0}));

  vectoring_residual: assert property (@(posedge clk) disable iff (!rst_n)
    !(loading && (operation.capture == CAP_THETA)) || (residual <= residual_bound));

  root_operand_positive: assert property (@(posedge clk) disable iff (!rst_n)
    !(loading && (operation.kind == OP_SQRT)) || (root_operand[STORE_BITS-1:32] == '0));

endmodule
