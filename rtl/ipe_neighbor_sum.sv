// ===========================================================================
// ipe_neighbor_sum.sv : neighbour sums, peak, charge, time and flags
// ===========================================================================

module ipe_neighbor_sum
  import ipe_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      start,
  input  logic                      slot_valid,
  input  logic [5:0]                slot_row,
  input  logic [5:0]                slot_col,
  input  logic [ROW_ENTRY_BITS-1:0] slot_sums,
  input  logic [15:0]               thr_seed,
  input  logic [15:0]               thr_bnd,
  output logic [2:0]                lb_en,
  output logic [2:0]                lb_we,
  output logic [17:0]               lb_addr,
  output logic [127:0]              lb_wdata,
  input  logic [383:0]              lb_rdata,
  output logic                      pt_we,
  output logic [8:0]                pt_addr,
  output logic                      pt_half,
  output logic [31:0]               pt_entry,
  output logic                      seed_valid,
  output logic                      seed_flag,
  output logic [10:0]               n_seeds
);

  // ------------------------------------------------------------------------
  // Sizes
  // ------------------------------------------------------------------------

  localparam int POSITIONS    = WINDOW_POSITIONS;
  localparam int ENTRY_BITS   = 128;
  localparam int FLAG_BIT     = ROW_ENTRY_BITS;
  localparam int WEIGHT_WIDTH = SUM_WIDTH - 1;
  localparam int ROW_WIDTH    = SUM_WIDTH + 2;
  localparam int VERT_WIDTH   = SUM_WIDTH + 1;
  localparam int DEN_WIDTH    = WEIGHT_WIDTH + 2;
  localparam int REM_WIDTH    = DEN_WIDTH + 1;
  localparam int LEVELS       = $clog2(POSITIONS);
  localparam int DIV_STEPS    = 5;

  // Cycles from a slot at the inputs to its pixel-table write
  localparam int LATENCY = 6 + LEVELS + 1 + DIV_STEPS + 1;

  // A row entry and the saturation flag must fit the two macros of a row
  // buffer, which holds up to 9 positions.
  if (ROW_ENTRY_BITS + 1 > ENTRY_BITS) begin : g_entry_fits
    $error("row entry of %0d positions does not fit two line-buffer macros", POSITIONS);
  end

  // ------------------------------------------------------------------------
  // Line-buffer access
  // ------------------------------------------------------------------------

  // Row R of the sweep writes buffer R mod 3 and reads rows R - 1 (near)
  // and R - 2 (far). Rows -1 and -2 and column 32 are never read.
  logic [1:0] row_mod3;
  logic [2:0] write_buffer;
  logic [2:0] near_buffer;
  logic [2:0] far_buffer;
  logic       column_inside;
  logic       write_slot;
  logic       near_slot;
  logic       far_slot;

  assign row_mod3      = 2'(slot_row % 6'd3);
  assign column_inside = ~slot_col[5];
  assign write_slot    = slot_valid & column_inside & ~slot_row[5];
  assign near_slot     = slot_valid & column_inside & (slot_row != 6'd0);
  assign far_slot      = slot_valid & column_inside & (slot_row > 6'd1);

  always_comb begin
    write_buffer = '0;
    near_buffer  = '0;
    far_buffer   = '0;
    case (row_mod3)
      2'd0: begin
        write_buffer = {2'b00, write_slot};
        near_buffer  = {near_slot, 2'b00};
        far_buffer   = {1'b0, far_slot, 1'b0};
      end
      2'd1: begin
        write_buffer = {1'b0, write_slot, 1'b0};
        near_buffer  = {2'b00, near_slot};
        far_buffer   = {far_slot, 2'b00};
      end
      default: begin
        write_buffer = {write_slot, 2'b00};
        near_buffer  = {1'b0, near_slot, 1'b0};
        far_buffer   = {2'b00, far_slot};
      end
    endcase
  end

  logic [5:0]                lb_column;
  logic [ROW_ENTRY_BITS-1:0] own_1;
  logic [2:0]                near_select [1:3];
  logic [2:0]                far_select  [1:3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lb_en          <= '0;
      lb_we          <= '0;
      lb_column      <= '0;
      own_1          <= '0;
      near_select[1] <= '0;
      far_select[1]  <= '0;
    end else begin
      lb_en          <= write_buffer | near_buffer | far_buffer;
      lb_we          <= write_buffer;
      lb_column      <= slot_col;
      own_1          <= slot_sums;
      near_select[1] <= near_buffer;
      far_select[1]  <= far_buffer;
    end
  end

  assign lb_addr = {3{lb_column}};

  // The spare bits are written zero. Bit FLAG_BIT comes back with the
  // entry and is carried to the saturated bit of the pixel table.
  assign lb_wdata = ENTRY_BITS'(own_1);

  // ------------------------------------------------------------------------
  // Slot flags
  // ------------------------------------------------------------------------

  // A slot gives the neighbour sum of pixel (R - 1, C - 1) when R and C
  // are above 0. Row R - 1 is odd when R is even.
  logic [LATENCY-1:1] pixel_stage;
  logic [5:1]         odd_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_stage <= '0;
      odd_stage   <= '0;
    end else begin
      pixel_stage <= {pixel_stage[LATENCY-2:1], slot_valid & (slot_row != 6'd0) & (slot_col != 6'd0)};
      odd_stage   <= {odd_stage[4:1], ~slot_row[0]};
    end
  end

  // ------------------------------------------------------------------------
  // Read latency
  // ------------------------------------------------------------------------

  logic [ROW_ENTRY_BITS-1:0] own_2;
  logic [ROW_ENTRY_BITS-1:0] own_3;
  logic [ROW_ENTRY_BITS-1:0] own_4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_2          <= '0;
      own_3          <= '0;
      own_4          <= '0;
      near_select[2] <= '0;
      near_select[3] <= '0;
      far_select[2]  <= '0;
      far_select[3]  <= '0;
    end else begin
      own_2          <= own_1;
      own_3          <= own_2;
      own_4          <= own_3;
      near_select[2] <= near_select[1];
      near_select[3] <= near_select[2];
      far_select[2]  <= far_select[1];
      far_select[3]  <= far_select[2];
    end
  end

  // ------------------------------------------------------------------------
  // Line-buffer capture
  // ------------------------------------------------------------------------

  // Unselected buffers give zeros, so rows outside the image and column 32
  // reach the adders as zero sums, never as stale entries.
  logic [FLAG_BIT:0]         near_read;
  logic [ROW_ENTRY_BITS-1:0] far_read;

  always_comb begin
    near_read = '0;
    far_read  = '0;
    for (int b = 0; b < 3; b++) begin
      near_read = near_read | ({(FLAG_BIT + 1){near_select[3][b]}} & lb_rdata[ENTRY_BITS*b +: FLAG_BIT + 1]);
      far_read  = far_read  | ({ROW_ENTRY_BITS{far_select[3][b]}} & lb_rdata[ENTRY_BITS*b +: ROW_ENTRY_BITS]);
    end
  end

  // Columns C, C - 1 and C - 2 of row R - 1; column C of rows R - 2 and R
  logic [FLAG_BIT:0]         near_0;
  logic [FLAG_BIT:0]         near_1;
  logic [ROW_ENTRY_BITS-1:0] near_2;
  logic [ROW_ENTRY_BITS-1:0] far_0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      near_0 <= '0;
      near_1 <= '0;
      near_2 <= '0;
      far_0  <= '0;
    end else begin
      near_0 <= near_read;
      near_1 <= near_0;
      near_2 <= near_1[ROW_ENTRY_BITS-1:0];
      far_0  <= far_read;
    end
  end

  // ------------------------------------------------------------------------
  // Row and column sums
  // ------------------------------------------------------------------------

  // row_sum holds the three sums of row R - 1 around the pixel, vertical
  // the sum of rows R - 2 and R in columns C, C - 1 and C - 2.
  logic signed [ROW_WIDTH-1:0]  row_sum  [POSITIONS];
  logic signed [VERT_WIDTH-1:0] vertical [3][POSITIONS];
  logic [WEIGHT_WIDTH-1:0]      weight_a [POSITIONS];
  logic                         saturated_a;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saturated_a <= 1'b0;
      for (int j = 0; j < POSITIONS; j++) begin
        row_sum[j]     <= '0;
        vertical[0][j] <= '0;
        vertical[1][j] <= '0;
        vertical[2][j] <= '0;
        weight_a[j]    <= '0;
      end
    end else begin
      saturated_a <= near_1[FLAG_BIT];
      for (int j = 0; j < POSITIONS; j++) begin
        row_sum[j]     <= ROW_WIDTH'($signed(near_0[SUM_WIDTH*j +: SUM_WIDTH]))
                        + ROW_WIDTH'($signed(near_1[SUM_WIDTH*j +: SUM_WIDTH]))
                        + ROW_WIDTH'($signed(near_2[SUM_WIDTH*j +: SUM_WIDTH]));
        vertical[0][j] <= VERT_WIDTH'($signed(far_0[SUM_WIDTH*j +: SUM_WIDTH]))
                        + VERT_WIDTH'($signed(own_4[SUM_WIDTH*j +: SUM_WIDTH]));
        vertical[1][j] <= vertical[0][j];
        vertical[2][j] <= vertical[1][j];
        // Own sums of the pixel, negative ones taken as zero
        if (near_1[SUM_WIDTH*j + SUM_WIDTH - 1]) begin
          weight_a[j] <= '0;
        end else begin
          weight_a[j] <= near_1[SUM_WIDTH*j +: WEIGHT_WIDTH];
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Neighbour sums
  // ------------------------------------------------------------------------

  // Odd rows take their outer neighbours from columns c and c + 1, even
  // rows from columns c - 1 and c.
  logic signed [NSUM_WIDTH-1:0] neighbor_sum [POSITIONS];
  logic [WEIGHT_WIDTH-1:0]      weight_b     [POSITIONS];
  logic                         saturated_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saturated_b <= 1'b0;
      for (int j = 0; j < POSITIONS; j++) begin
        neighbor_sum[j] <= '0;
        weight_b[j]     <= '0;
      end
    end else begin
      saturated_b <= saturated_a;
      for (int j = 0; j < POSITIONS; j++) begin
        if (odd_stage[5]) begin
          neighbor_sum[j] <= NSUM_WIDTH'(row_sum[j]) + NSUM_WIDTH'(vertical[0][j]) + NSUM_WIDTH'(vertical[1][j]);
        end else begin
          neighbor_sum[j] <= NSUM_WIDTH'(row_sum[j]) + NSUM_WIDTH'(vertical[1][j]) + NSUM_WIDTH'(vertical[2][j]);
        end
        weight_b[j] <= weight_a[j];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Peak search
  // ------------------------------------------------------------------------

  // Each candidate carries its own sum and the two beside it, so the
  // winner arrives with the weights of its arrival time. The lower
  // position wins a tie.
  typedef struct packed {
    logic signed [NSUM_WIDTH-1:0] value;
    logic [3:0]                   position;
    logic [WEIGHT_WIDTH-1:0]      left;
    logic [WEIGHT_WIDTH-1:0]      centre;
    logic [WEIGHT_WIDTH-1:0]      right;
  } candidate_t;

  candidate_t leaf [POSITIONS];
  candidate_t node [1:LEVELS][POSITIONS];
  logic       saturated_node [1:LEVELS];

  always_comb begin
    for (int j = 0; j < POSITIONS; j++) begin
      leaf[j].value    = neighbor_sum[j];
      leaf[j].position = 4'(j);
      leaf[j].left     = (j > 0) ? weight_b[(j > 0) ? j - 1 : 0] : '0;
      leaf[j].centre   = weight_b[j];
      leaf[j].right    = (j < POSITIONS - 1) ? weight_b[(j < POSITIONS - 1) ? j + 1 : j] : '0;
    end
  end

  function automatic candidate_t pick(candidate_t lower, candidate_t upper);
    if (upper.value > lower.value) begin
      return upper;
    end
    return lower;
  endfunction

  for (genvar l = 1; l <= LEVELS; l++) begin : g_level
    localparam int COUNT  = (POSITIONS + (1 << l) - 1) >> l;
    localparam int INPUTS = (POSITIONS + (1 << (l - 1)) - 1) >> (l - 1);

    for (genvar k = 0; k < COUNT; k++) begin : g_node
      candidate_t lower;
      candidate_t upper;

      if (l == 1) begin : g_from_leaf
        assign lower = leaf[2*k];
        if (2*k + 1 < INPUTS) begin : g_pair
          assign upper = leaf[2*k + 1];
        end else begin : g_single
          assign upper = leaf[2*k];
        end
      end else begin : g_from_node
        assign lower = node[l-1][2*k];
        if (2*k + 1 < INPUTS) begin : g_pair
          assign upper = node[l-1][2*k + 1];
        end else begin : g_single
          assign upper = node[l-1][2*k];
        end
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          node[l][k] <= '0;
        end else begin
          node[l][k] <= pick(lower, upper);
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        saturated_node[l] <= 1'b0;
      end else if (l == 1) begin
        saturated_node[l] <= saturated_b;
      end else begin
        saturated_node[l] <= saturated_node[(l > 1) ? l - 1 : l];
      end
    end
  end

  candidate_t peak;
  assign peak = node[LEVELS][0];

  // ------------------------------------------------------------------------
  // Charge, flags and interpolation operands
  // ------------------------------------------------------------------------

  // A zero denominator is replaced by one. The numerator is then zero, and
  // so is the offset.
  logic [DEN_WIDTH-1:0]    denominator_sum;
  logic                    weights_zero;
  logic [WEIGHT_WIDTH:0]   right_minus_left;
  logic [WEIGHT_WIDTH-1:0] left_minus_right;

  assign denominator_sum  = DEN_WIDTH'(peak.left) + DEN_WIDTH'(peak.centre) + DEN_WIDTH'(peak.right);
  assign weights_zero     = ~|{peak.left, peak.centre, peak.right};
  assign right_minus_left = {1'b0, peak.right} - {1'b0, peak.left};
  assign left_minus_right = peak.left - peak.right;

  typedef struct packed {
    logic                    saturated;
    logic                    boundary;
    logic                    seed;
    logic [3:0]              position;
    logic [WEIGHT_WIDTH-1:0] charge;
    logic                    early;
  } pixel_t;

  pixel_t                  pixel_x;
  logic [DEN_WIDTH-1:0]    denominator;
  logic [WEIGHT_WIDTH-1:0] numerator;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_x     <= '0;
      denominator <= '0;
      numerator   <= '0;
    end else begin
      pixel_x.saturated <= saturated_node[LEVELS];
      pixel_x.boundary  <= 16'(peak.centre) >= thr_bnd;
      pixel_x.seed      <= ~peak.value[NSUM_WIDTH-1] & (peak.value[15:0] >= thr_seed);
      pixel_x.position  <= peak.position;
      pixel_x.charge    <= peak.centre;
      pixel_x.early     <= right_minus_left[WEIGHT_WIDTH];
      denominator       <= denominator_sum | DEN_WIDTH'(weights_zero);
      if (right_minus_left[WEIGHT_WIDTH]) begin
        numerator <= left_minus_right;
      end else begin
        numerator <= right_minus_left[WEIGHT_WIDTH-1:0];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Restoring division
  // ------------------------------------------------------------------------

  // quotient = floor(16 * numerator / denominator), one bit a cycle from
  // bit 4. The numerator never exceeds the denominator, so bit 4 is set
  // only when they are equal.
  pixel_t                  pixel_d       [DIV_STEPS];
  logic [DEN_WIDTH-1:0]    denominator_d [DIV_STEPS];
  logic [REM_WIDTH-1:0]    remainder_d   [DIV_STEPS];
  logic [DIV_STEPS-1:0]    quotient_d    [DIV_STEPS];

  for (genvar s = 0; s < DIV_STEPS; s++) begin : g_divide
    logic [REM_WIDTH-1:0] partial;
    logic [REM_WIDTH:0]   difference;
    pixel_t               pixel_in;
    logic [DEN_WIDTH-1:0] denominator_in;
    logic [DIV_STEPS-2:0] quotient_in;

    if (s == 0) begin : g_first
      assign partial        = REM_WIDTH'(numerator);
      assign pixel_in       = pixel_x;
      assign denominator_in = denominator;
      assign quotient_in    = '0;
    end else begin : g_next
      assign partial        = {remainder_d[(s > 0) ? s - 1 : 0][REM_WIDTH-2:0], 1'b0};
      assign pixel_in       = pixel_d[(s > 0) ? s - 1 : 0];
      assign denominator_in = denominator_d[(s > 0) ? s - 1 : 0];
      assign quotient_in    = quotient_d[(s > 0) ? s - 1 : 0][DIV_STEPS-2:0];
    end

    assign difference = {1'b0, partial} - (REM_WIDTH + 1)'(denominator_in);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pixel_d[s]       <= '0;
        denominator_d[s] <= '0;
        remainder_d[s]   <= '0;
        quotient_d[s]    <= '0;
      end else begin
        pixel_d[s]       <= pixel_in;
        denominator_d[s] <= denominator_in;
        quotient_d[s]    <= {quotient_in, ~difference[REM_WIDTH]};
        if (difference[REM_WIDTH]) begin
          remainder_d[s] <= partial;
        end else begin
          remainder_d[s] <= difference[REM_WIDTH-1:0];
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Arrival time and pixel-table write
  // ------------------------------------------------------------------------

  // t = 16 * (s0 + j*) + 24 + offset, in 1/16 sample
  pixel_t               pixel_f;
  logic [DIV_STEPS-1:0] offset;
  logic [7:0]           centre_time;
  logic [7:0]           arrival_time;

  assign pixel_f      = pixel_d[DIV_STEPS-1];
  assign offset       = quotient_d[DIV_STEPS-1];
  assign centre_time  = 8'(16 * FIRST_START + 24) + {pixel_f.position, 4'b0000};
  assign arrival_time = pixel_f.early ? centre_time - 8'(offset) : centre_time + 8'(offset);

  // The count reaches 1,024 at the end of the sweep
  logic [10:0] pixel_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pt_we    <= 1'b0;
      pt_entry <= '0;
    end else begin
      pt_we    <= pixel_stage[LATENCY-1];
      pt_entry <= {1'b0, pixel_f.saturated, pixel_f.boundary, pixel_f.seed, arrival_time,
                   pixel_f.position, 16'(pixel_f.charge)};
    end
  end

  // Pixels leave in raster order, so a count gives the table address
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_count <= '0;
    end else if (start) begin
      pixel_count <= '0;
    end else if (pt_we) begin
      pixel_count <= pixel_count + 11'd1;
    end
  end

  assign pt_addr = pixel_count[9:1];
  assign pt_half = pixel_count[0];

  // ------------------------------------------------------------------------
  // Seed stream and count
  // ------------------------------------------------------------------------

  assign seed_valid = pt_we;
  assign seed_flag  = pt_entry[28];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      n_seeds <= '0;
    end else if (start) begin
      n_seeds <= '0;
    end else if (pt_we & pt_entry[28]) begin
      n_seeds <= n_seeds + 11'd1;
    end
  end

  // ------------------------------------------------------------------------
  // End of the sweep
  // ------------------------------------------------------------------------

  // The cycle count serves the check alone and goes with it when
  // synthesis drops assertions
  logic [10:0] sweep_cycle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_cycle <= '1;
    end else if (start) begin
      sweep_cycle <= 11'(SWEEP_START + 1);
    end else if (sweep_cycle != '1) begin
      sweep_cycle <= sweep_cycle + 11'd1;
    end
  end

  // By the last edge of the sweep every pixel is written or on the
  // pixel-table port, and none is left in the pipeline
  always_ff @(posedge clk) begin
    if (sweep_cycle == 11'(SWEEP_END)) begin
      assert (!slot_valid && pixel_stage == '0 && pixel_count + 11'(pt_we) == 11'(PIXELS))
        else $error("sweep not finished by cycle %0d", SWEEP_END);
    end
  end

endmodule
