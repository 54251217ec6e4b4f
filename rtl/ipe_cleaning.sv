// ===========================================================================
// ipe_cleaning.sv : acceptance map and three boundary passes
// ===========================================================================

module ipe_cleaning
  import ipe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Seed stream from the sweep
  input  logic        sweep_start,
  input  logic        seed_valid,
  input  logic        seed_flag,

  // Passes
  input  logic        start,
  output logic        pt_rd_en,
  output logic [8:0]  pt_rd_addr,
  input  logic [63:0] pt_rd_data,

  // Third-pass pixel pairs to the moment unit
  output logic        pair_valid,
  output logic        pair_first,
  output logic        pair_last,
  output logic        pair_row_odd,
  output logic [3:0]  pair_column,
  output logic [1:0]  pair_accept,
  output logic [31:0] pair_charge,
  output logic [15:0] pair_time,
  output logic        slot_end
);

  // ---------------------------------------------------------------------------
  // Schedule
  // ---------------------------------------------------------------------------

  localparam int PAIRS       = PIXELS / 2;
  localparam int ROW_PAIRS   = COLUMNS / 2;
  localparam int PASSES      = 3;
  localparam int READS       = PASSES * PAIRS;
  localparam int SLOT_CYCLES = CLEAN_END - CLEAN_START + 1;
  localparam int COUNT_WIDTH = $clog2(SLOT_CYCLES);

  // Slot count k is visible in cycle CLEAN_START + 1 + k
  localparam int LAST_COUNT  = SLOT_CYCLES - 2;

  // ---------------------------------------------------------------------------
  // Table reads
  // ---------------------------------------------------------------------------

  logic                   active;
  logic [COUNT_WIDTH-1:0] slot_count;
  logic                   reading;
  logic [1:0]             fetch_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active     <= 1'b0;
      slot_count <= '0;
      reading    <= 1'b0;
    end else if (start) begin
      active     <= 1'b1;
      slot_count <= '0;
      reading    <= 1'b1;
    end else if (active) begin
      slot_count <= slot_count + 1'b1;

      if (slot_count == COUNT_WIDTH'(READS - 1)) begin
        reading <= 1'b0;
      end

      if (slot_count == COUNT_WIDTH'(LAST_COUNT)) begin
        active <= 1'b0;
      end
    end
  end

  assign pt_rd_en   = reading;
  assign pt_rd_addr = slot_count[8:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_end <= 1'b0;
    end else begin
      slot_end <= active && slot_count == COUNT_WIDTH'(LAST_COUNT - 1);
    end
  end

  // Read data returns two cycles after the address
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= '0;
    end else begin
      fetch_valid <= {fetch_valid[0], reading};
    end
  end

  // ---------------------------------------------------------------------------
  // Table capture
  // ---------------------------------------------------------------------------

  logic        pair_ready;
  logic [1:0]  boundary;
  logic [15:0] charge_even;
  logic [15:0] charge_odd;
  logic [7:0]  time_even;
  logic [7:0]  time_odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_ready  <= 1'b0;
      boundary    <= '0;
      charge_even <= '0;
      charge_odd  <= '0;
      time_even   <= '0;
      time_odd    <= '0;
    end else begin
      pair_ready <= fetch_valid[1];
      if (fetch_valid[1]) begin
        boundary    <= {pt_rd_data[61], pt_rd_data[29]};
        charge_even <= pt_rd_data[15:0];
        charge_odd  <= pt_rd_data[47:32];
        time_even   <= pt_rd_data[27:20];
        time_odd    <= pt_rd_data[59:52];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pair position
  // ---------------------------------------------------------------------------

  logic [$clog2(READS)-1:0] pair_count;
  logic [4:0]               row;
  logic [3:0]               column;
  logic                     third_pass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_count <= '0;
    end else if (start) begin
      pair_count <= '0;
    end else if (pair_ready) begin
      pair_count <= pair_count + 1'b1;
    end
  end

  assign column     = pair_count[3:0];
  assign row        = pair_count[8:4];
  assign third_pass = pair_count[10];

  // ---------------------------------------------------------------------------
  // Acceptance map
  // ---------------------------------------------------------------------------

  // The map is a ring that turns by one pair for every seed pair and every
  // table read, so the pair under test always sits in bits 1:0 and its
  // neighbours at fixed taps. Bits ahead of the pair still hold the previous
  // pass, and the history keeps the previous pass for the pixels behind it.
  // The map needs no clear, since the 1,024 seeds replace every bit.

  logic [PIXELS-1:0] map;
  logic [32:0]       history;
  logic              seed_odd;
  logic              seed_even;
  logic              map_shift;
  logic [1:0]        map_tail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_odd  <= 1'b0;
      seed_even <= 1'b0;
    end else if (sweep_start) begin
      seed_odd  <= 1'b0;
    end else if (seed_valid) begin
      seed_odd <= !seed_odd;
      if (!seed_odd) begin
        seed_even <= seed_flag;
      end
    end
  end

  logic accept_even;
  logic accept_odd;

  assign map_shift = pair_ready || (seed_valid && seed_odd);
  assign map_tail  = pair_ready ? {accept_odd, accept_even} : {seed_flag, seed_even};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map <= '0;
    end else if (map_shift) begin
      map <= {map_tail, map[PIXELS-1:2]};
    end
  end

  // history[k] is pixel e - 1 - k, for the even pixel e of the pair
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
    end else begin
      history <= {history[30:0], map[0], map[1]};
    end
  end

  // ---------------------------------------------------------------------------
  // Neighbours
  // ---------------------------------------------------------------------------

  logic top;
  logic bottom;
  logic west;
  logic east;
  logic odd_row;
  logic near_even;
  logic near_odd;

  assign top     = row == 5'd0;
  assign bottom  = row == 5'(ROWS - 1);
  assign west    = column == 4'd0;
  assign east    = column == 4'(ROW_PAIRS - 1);
  assign odd_row = row[0];

  // Even pixel e: odd rows reach e - 31 and e + 33, even rows e - 33 and e + 31
  always_comb begin
    near_even = map[1];
    near_even = near_even || (!west && history[0]);
    near_even = near_even || (!top && history[31]);
    near_even = near_even || (!bottom && map[32]);
    if (odd_row) begin
      near_even = near_even || (!top && history[30]);
      near_even = near_even || (!bottom && map[33]);
    end else begin
      near_even = near_even || (!top && !west && history[32]);
      near_even = near_even || (!bottom && !west && map[31]);
    end
  end

  // Odd pixel e + 1: odd rows reach e - 30 and e + 34, even rows e - 32 and e + 32
  always_comb begin
    near_odd = map[0];
    near_odd = near_odd || (!east && map[2]);
    near_odd = near_odd || (!top && history[30]);
    near_odd = near_odd || (!bottom && map[33]);
    if (odd_row) begin
      near_odd = near_odd || (!top && !east && history[29]);
      near_odd = near_odd || (!bottom && !east && map[34]);
    end else begin
      near_odd = near_odd || (!top && history[31]);
      near_odd = near_odd || (!bottom && map[32]);
    end
  end

  assign accept_even = map[0] || (boundary[0] && near_even);
  assign accept_odd  = map[1] || (boundary[1] && near_odd);

  // ---------------------------------------------------------------------------
  // Pairs to the moment unit
  // ---------------------------------------------------------------------------

  logic pair_out;

  assign pair_out = pair_ready && third_pass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid   <= 1'b0;
      pair_first   <= 1'b0;
      pair_last    <= 1'b0;
      pair_row_odd <= 1'b0;
      pair_column  <= '0;
      pair_accept  <= '0;
      pair_charge  <= '0;
      pair_time    <= '0;
    end else begin
      pair_valid     <= pair_out;
      pair_first     <= pair_out && pair_count[8:0] == 9'd0;
      pair_last      <= pair_out && pair_count[8:0] == 9'(PAIRS - 1);
      pair_row_odd   <= odd_row;
      pair_column    <= column;
      pair_accept[0] <= pair_out && accept_even;
      pair_accept[1] <= pair_out && accept_odd;
      pair_charge    <= {charge_odd & {16{pair_out && accept_odd}}, charge_even & {16{pair_out && accept_even}}};
      pair_time      <= {time_odd, time_even};
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // A new event never starts the passes while the slot of the last one is open
  assert property (@(posedge clk) disable iff (!rst_n) !(start && active));

  // The seeds arrive in pairs, so the ring is aligned when the passes start
  assert property (@(posedge clk) disable iff (!rst_n) !(start && seed_odd));

endmodule
