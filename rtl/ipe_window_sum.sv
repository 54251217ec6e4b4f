// ===========================================================================
// ipe_window_sum.sv : candidate window sums, one pixel a cycle
// ===========================================================================

module ipe_window_sum
  import ipe_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      start,
  output logic                      smp_rd_en,
  output logic [9:0]                smp_rd_addr,
  input  logic [191:0]              smp_rd_data,
  output logic                      slot_valid,
  output logic [5:0]                slot_row,
  output logic [5:0]                slot_col,
  output logic [ROW_ENTRY_BITS-1:0] slot_sums
);

  // ------------------------------------------------------------------------
  // Sizes
  // ------------------------------------------------------------------------

  localparam int POSITIONS    = WINDOW_POSITIONS;
  localparam int PAIRS        = POSITIONS + 2;
  localparam int USED_SAMPLES = POSITIONS + 3;
  localparam int SAMPLE_WIDTH = 12;
  localparam int PAIR_WIDTH   = SAMPLE_WIDTH + 1;
  localparam int LAST_SLOT    = 32;

  // Rows and columns 0 to 32, then the read data path of five cycles
  localparam int SLOTS          = (LAST_SLOT + 1) * (LAST_SLOT + 1);
  localparam int LAST_SLOT_OUT  = SWEEP_START + SLOTS + 5;

  if (FIRST_START + USED_SAMPLES > 16) begin : g_window_range
    $error("candidate windows run past sample 15");
  end

  if (LAST_SLOT_OUT > SWEEP_END) begin : g_sweep_end
    $error("last window sum comes after the end of the sweep");
  end

  // ------------------------------------------------------------------------
  // Read slot counter
  // ------------------------------------------------------------------------

  logic       read_active;
  logic [5:0] read_row;
  logic [5:0] read_col;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_row    <= '0;
      read_col    <= '0;
    end else if (start) begin
      read_active <= 1'b1;
      read_row    <= '0;
      read_col    <= '0;
    end else if (read_active) begin
      if (read_col == 6'(LAST_SLOT)) begin
        read_col <= '0;
        read_row <= read_row + 6'd1;
        if (read_row == 6'(LAST_SLOT)) begin
          read_active <= 1'b0;
        end
      end else begin
        read_col <= read_col + 6'd1;
      end
    end
  end

  // Row 32 and column 32 are the look-ahead and are not read
  assign smp_rd_en   = read_active & ~read_row[5] & ~read_col[5];
  assign smp_rd_addr = {read_row[4:0], read_col[4:0]};

  // ------------------------------------------------------------------------
  // Slot flags along the read latency
  // ------------------------------------------------------------------------

  logic [4:1] valid_stage;
  logic [2:1] read_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stage <= '0;
      read_stage  <= '0;
    end else begin
      valid_stage <= {valid_stage[3:1], read_active};
      read_stage  <= {read_stage[1], smp_rd_en};
    end
  end

  // ------------------------------------------------------------------------
  // Sample capture
  // ------------------------------------------------------------------------

  // Slots that read no pixel load zeros here, because the sample wrappers
  // hold the data of the last read.
  logic signed [SAMPLE_WIDTH-1:0] sample [USED_SAMPLES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < USED_SAMPLES; i++) begin
        sample[i] <= '0;
      end
    end else begin
      for (int i = 0; i < USED_SAMPLES; i++) begin
        if (read_stage[2]) begin
          sample[i] <= smp_rd_data[SAMPLE_WIDTH*(FIRST_START+i) +: SAMPLE_WIDTH];
        end else begin
          sample[i] <= '0;
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Pair sums
  // ------------------------------------------------------------------------

  logic signed [PAIR_WIDTH-1:0] pair [PAIRS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < PAIRS; k++) begin
        pair[k] <= '0;
      end
    end else begin
      for (int k = 0; k < PAIRS; k++) begin
        pair[k] <= sample[k] + sample[k+1];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Window sums
  // ------------------------------------------------------------------------

  logic signed [SUM_WIDTH-1:0] window [POSITIONS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      for (int j = 0; j < POSITIONS; j++) begin
        window[j] <= '0;
      end
    end else begin
      slot_valid <= valid_stage[4];
      for (int j = 0; j < POSITIONS; j++) begin
        window[j] <= pair[j] + pair[j+2];
      end
    end
  end

  always_comb begin
    for (int j = 0; j < POSITIONS; j++) begin
      slot_sums[SUM_WIDTH*j +: SUM_WIDTH] = window[j];
    end
  end

  // ------------------------------------------------------------------------
  // Output slot position
  // ------------------------------------------------------------------------

  // Cleared by start and advanced after every slot, so it names the slot
  // on the outputs while slot_valid is high.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_row <= '0;
      slot_col <= '0;
    end else if (start) begin
      slot_row <= '0;
      slot_col <= '0;
    end else if (slot_valid) begin
      if (slot_col == 6'(LAST_SLOT)) begin
        slot_col <= '0;
        slot_row <= slot_row + 6'd1;
      end else begin
        slot_col <= slot_col + 6'd1;
      end
    end
  end

endmodule
