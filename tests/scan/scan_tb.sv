// ===========================================================================
// scan_tb.sv : flush test of every scan chain
// ===========================================================================

`timescale 1ns/1ps

module tb;

  localparam int      CHAINS       = 8;
  localparam int      FABRIC_CHAIN = 7;
  localparam realtime HALF_PERIOD  = 20.0;

  // Flush pattern: 0011 eight times, eight zeros, a single one, eight zeros
  localparam int PATTERN_BITS = 49;

  function automatic logic pattern_bit(int index);
    if (index < 32) begin
      return logic'((index % 4) >= 2);
    end
    return logic'(index == 40);
  endfunction

  // -------------------------------------------------------------------------
  // Design in shift mode
  // -------------------------------------------------------------------------
  // The clocks are pulsed by the shift task alone. Resets stay released and
  // the functional inputs idle.
  logic        clk  = 1'b0;
  logic        hclk = 1'b0;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        rec_valid;
  logic        rec_first;
  logic [63:0] rec_data;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;

  ipe dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .smp_valid (1'b0),
    .smp_start (1'b0),
    .smp_data  (64'd0),
    .rec_valid (rec_valid),
    .rec_first (rec_first),
    .rec_data  (rec_data),
    .hclk      (hclk),
    .hresetn   (1'b1),
    .hsel      (1'b0),
    .haddr     (8'd0),
    .htrans    (2'd0),
    .hwrite    (1'b0),
    .hsize     (3'd0),
    .hwdata    (32'd0),
    .hready    (1'b1),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // -------------------------------------------------------------------------
  // Chains from the netlist trace
  // -------------------------------------------------------------------------
  int length   [CHAINS];
  bit inverted [CHAINS];
  int checked  [CHAINS];
  int mismatches;
  int traced;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if ($value$plusargs($sformatf("chain_length%0d=%%d", chain), value)) begin
        length[chain] = value;
        traced++;
      end
      if ($value$plusargs($sformatf("chain_inverted%0d=%%d", chain), value)) begin
        inverted[chain] = (value != 0);
      end
    end
  end

  // -------------------------------------------------------------------------
  // Shift
  // -------------------------------------------------------------------------
  // Every chain of one clock shifts together, with the other clock held low,
  // so a flop on the wrong clock breaks its chain. Input bit t is applied
  // before edge t and comes out before edge t + length. The first length
  // outputs are the unknown start state and are not compared.
  task automatic shift(input bit fabric);
    int longest;
    int cycles;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ((chain == FABRIC_CHAIN) == fabric && length[chain] > longest) begin
        longest = length[chain];
      end
    end
    cycles = longest + PATTERN_BITS;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if ((chain == FABRIC_CHAIN) == fabric) begin
          scan_in[chain] = (cycle < PATTERN_BITS) ? pattern_bit(cycle) : 1'b0;
        end
      end
      #(HALF_PERIOD / 2);

      for (int chain = 0; chain < CHAINS; chain++) begin
        int   index;
        logic expected;
        if ((chain == FABRIC_CHAIN) != fabric || cycle < length[chain]) continue;
        index    = cycle - length[chain];
        expected = ((index < PATTERN_BITS) ? pattern_bit(index) : 1'b0) ^ inverted[chain];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          mismatches++;
          if (mismatches <= 10) begin
            $error("scan: chain %0d cycle %0d: scan_out=%b, expected %b", chain, cycle,
                   scan_out[chain], expected);
          end
        end
      end

      #(HALF_PERIOD / 2);
      if (fabric) begin
        hclk = 1'b1;
      end else begin
        clk = 1'b1;
      end
      #(HALF_PERIOD);
      clk  = 1'b0;
      hclk = 1'b0;
    end
  endtask

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------
  initial begin
    scan_in = '0;
    #1;
    if (traced != CHAINS) begin
      $error("scan: %0d of %0d chain lengths given", traced, CHAINS);
      $finish;
    end

    shift(1'b0);
    shift(1'b1);

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d, %0d flops, %0d bits compared", chain, length[chain], checked[chain]);
      if (length[chain] == 0 || checked[chain] < PATTERN_BITS) begin
        mismatches++;
        $error("scan: chain %0d was not flushed", chain);
      end
    end
    if (mismatches == 0) begin
      $display("SCAN PASS");
    end else begin
      $error("SCAN FAIL: %0d mismatches", mismatches);
    end
    $finish;
  end

endmodule
