// ===========================================================================
// xprop_tb.sv : four-state reset check of the control outputs
// ===========================================================================

`timescale 1ns/1ps

module tb;

  // -------------------------------------------------------------------------
  // Clocks
  // -------------------------------------------------------------------------
  localparam realtime CLK_HALF  = 4.7165;
  localparam realtime HCLK_HALF = 10.0;

  logic clk  = 1'b0;
  logic hclk = 1'b0;

  initial forever #(CLK_HALF) clk = ~clk;

  initial begin
    #3.3;
    forever #(HCLK_HALF) hclk = ~hclk;
  end

  // -------------------------------------------------------------------------
  // Design
  // -------------------------------------------------------------------------
  // Every input but the static test pins starts unknown.
  logic        rst_n;
  logic        smp_valid;
  logic        smp_start;
  logic [63:0] smp_data;
  logic        rec_valid;
  logic        rec_first;
  logic [63:0] rec_data;
  logic        hresetn;
  logic        hsel;
  logic [7:0]  haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic [7:0]  scan_out;

  ipe dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .smp_valid (smp_valid),
    .smp_start (smp_start),
    .smp_data  (smp_data),
    .rec_valid (rec_valid),
    .rec_first (rec_first),
    .rec_data  (rec_data),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hreadyout),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (8'h00),
    .scan_out  (scan_out)
  );

  // -------------------------------------------------------------------------
  // Control output checks
  // -------------------------------------------------------------------------
  // Outputs are sampled in the middle of each cycle, from the first cycle in
  // which both resets are low.
  bit checking;
  int core_checks;
  int fabric_checks;
  int unknowns;

  always @(negedge clk) begin
    if (checking) begin
      core_checks++;
      if ($isunknown({rec_valid, rec_first})) begin
        unknowns++;
        if (unknowns <= 10) begin
          $error("xprop: rec_valid=%b rec_first=%b unknown at %.1f ns", rec_valid, rec_first, $realtime);
        end
      end
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      fabric_checks++;
      if ($isunknown({hreadyout, hresp})) begin
        unknowns++;
        if (unknowns <= 10) begin
          $error("xprop: hreadyout=%b hresp=%b unknown at %.1f ns", hreadyout, hresp, $realtime);
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // AHB master
  // -------------------------------------------------------------------------
  // One transfer at a time: address phase, then a data phase that ends in
  // the first cycle with hreadyout high.
  task automatic ahb_transfer(input logic write, input logic [7:0] address, input logic [2:0] size,
                              input logic [31:0] data, output logic [31:0] read_data,
                              output logic error);
    hsel   = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr  = address;
    hsize  = size;
    @(posedge hclk);
    #1;
    hsel   = 1'b0;
    htrans = 2'b00;
    hwrite = 1'bx;
    haddr  = 'x;
    hsize  = 'x;
    hwdata = write ? data : 'x;
    @(negedge hclk);
    while (hreadyout !== 1'b1) begin
      @(negedge hclk);
    end
    read_data = hrdata;
    error     = hresp;
    @(posedge hclk);
    #1;
    hwdata = 'x;
  endtask

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------
  int          failures;
  logic [31:0] thresholds;
  logic [31:0] read_data;
  logic        error;

  // Watchdog
  initial begin
    #20us;
    $error("xprop: watchdog expired");
    $finish;
  end

  initial begin
    thresholds = $urandom;

    // Both resets are asserted before the first clock edge, because the
    // design's assertions are disabled only by a known reset.
    #1;
    rst_n   = 1'b0;
    hresetn = 1'b0;
    #1;
    @(negedge clk);
    checking = 1'b1;

    fork
      // Core reset release with a start word in its first cycle
      begin
        repeat (3) @(posedge clk);
        #1;
        smp_valid = 1'b0;
        repeat (2) @(posedge clk);
        #1;
        rst_n     = 1'b1;
        smp_valid = 1'b1;
        smp_start = 1'b1;
        smp_data  = {$urandom, $urandom};
        for (int word = 1; word < 8; word++) begin
          @(posedge clk);
          #1;
          smp_valid = (word != 4);
          smp_start = (word != 4) ? 1'b0 : 1'bx;
          smp_data  = (word != 4) ? {$urandom, $urandom} : 'x;
        end
        @(posedge clk);
        #1;
        smp_valid = 1'b0;
        smp_start = 1'bx;
        smp_data  = 'x;
      end

      // Fabric reset release with a threshold write in its first cycle
      begin
        repeat (3) @(posedge hclk);
        #1;
        hsel   = 1'b0;
        htrans = 2'b00;
        repeat (2) @(posedge hclk);
        #1;
        hresetn = 1'b1;
        ahb_transfer(1'b1, 8'h00, 3'd2, thresholds, read_data, error);
        if (error !== 1'b0) begin
          failures++;
          $error("xprop: THRESH write got hresp=%b", error);
        end
        ahb_transfer(1'b0, 8'h00, 3'd2, 'x, read_data, error);
        if (error !== 1'b0 || read_data !== thresholds) begin
          failures++;
          $error("xprop: THRESH read 0x%h hresp=%b, expected 0x%h", read_data, error, thresholds);
        end
        ahb_transfer(1'b0, 8'h10, 3'd0, 'x, read_data, error);
        if (error !== 1'b1) begin
          failures++;
          $error("xprop: byte read of STATUS got hresp=%b, expected ERROR", error);
        end
      end
    join

    // Traffic settles
    repeat (40) @(posedge hclk);

    $display("xprop: %0d core and %0d fabric cycles checked, %0d unknown", core_checks, fabric_checks,
             unknowns);
    if (unknowns == 0 && failures == 0 && core_checks > 100 && fabric_checks > 50) begin
      $display("XPROP PASS");
    end else begin
      $error("XPROP FAIL");
    end
    $finish;
  end

endmodule
