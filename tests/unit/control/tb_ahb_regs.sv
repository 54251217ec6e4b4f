// ===========================================================================
// tb_ahb_regs.sv : self-checking testbench of the AHB-Lite registers
// ===========================================================================

module tb_ahb_regs;

  import ipe_pkg::*;

  logic        hclk = 1'b0;
  logic        hresetn = 1'b0;
  logic        hsel = 1'b0;
  logic [7:0]  haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] thresholds;
  logic [31:0] event_count = 32'h0000_0011;
  logic [15:0] early_count = 16'h0022;
  logic [15:0] framing_count = 16'h0033;
  logic [15:0] stray_count = 16'h0044;
  logic        core_reset = 1'b0;
  logic        thresholds_loaded = 1'b1;

  ipe_ahb_regs dut (.*);

  // Single slave: the bus ready is the slave's own
  assign hready = hreadyout;

  always #10 hclk = ~hclk;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0t", what, $time);
    end
  endtask

  // =========================================================================
  // Bus functional model
  // =========================================================================
  // Inputs change just after a rising edge, outputs are read just before.
  // A transfer is one address phase followed by its data phase; the next
  // address phase overlaps that data phase, as on a pipelined master.
  typedef struct {
    bit          write;
    bit [7:0]    address;
    bit [2:0]    size;
    bit [31:0]   data;
  } transfer_t;

  logic [31:0] read_data [$];
  bit          responses [$];

  task automatic step();
    @(posedge hclk);
    #1;
  endtask

  task automatic address_phase(input transfer_t t);
    hsel   = 1'b1;
    htrans = 2'b10;
    hwrite = t.write;
    haddr  = t.address;
    hsize  = t.size;
  endtask

  task automatic idle_phase();
    hsel   = 1'b0;
    htrans = 2'b00;
  endtask

  // Runs a list of back-to-back transfers and collects the read data and
  // the error flag of each data phase, sampled in the middle of its last
  // cycle.
  task automatic run(input transfer_t list [$]);
    bit        pending = 1'b0;
    bit        ready_now;
    transfer_t current;
    int        index = 0;
    while (index < list.size() || pending) begin
      if (index < list.size()) begin
        address_phase(list[index]);
      end else begin
        idle_phase();
      end
      if (pending) begin
        hwdata = current.data;
      end
      do begin
        @(negedge hclk);
        ready_now = hready;
        if (pending && ready_now) begin
          read_data.push_back(hrdata);
          responses.push_back(hresp);
        end
        step();
      end while (!ready_now);
      pending = index < list.size();
      if (pending) begin
        current = list[index];
        index++;
      end
    end
    idle_phase();
  endtask

  function automatic transfer_t write_word(input bit [7:0] address, input bit [31:0] data, input bit [2:0] size = 3'd2);
    transfer_t t;
    t.write   = 1'b1;
    t.address = address;
    t.size    = size;
    t.data    = data;
    return t;
  endfunction

  function automatic transfer_t read_word(input bit [7:0] address, input bit [2:0] size = 3'd2);
    transfer_t t;
    t.write   = 1'b0;
    t.address = address;
    t.size    = size;
    t.data    = '0;
    return t;
  endfunction

  // hrdata is zero outside the data phase of a read, and a cycle with
  // hreadyout low is always followed by one with hreadyout and hresp high
  bit read_data_phase = 1'b0;
  bit error_first     = 1'b0;

  always @(posedge hclk) begin
    read_data_phase <= hsel && hready && htrans[1] && !hwrite;
  end

  always @(negedge hclk) begin
    if (!read_data_phase) begin
      check(hrdata == 32'd0, "hrdata zero outside a read data phase");
    end
    if (error_first) begin
      check(hreadyout && hresp, "second cycle of the ERROR response");
    end
    if (!hreadyout) begin
      check(hresp, "hresp high while hreadyout is low");
    end
    error_first = !hreadyout;
  end

  // =========================================================================
  // Sequence
  // =========================================================================
  initial begin
    transfer_t list [$];

    // Outputs in reset
    step();
    check(hreadyout && !hresp && hrdata == 32'd0, "outputs in reset");
    check(thresholds == DEFAULT_THRESHOLDS, "THRESH default");

    // A transfer in the first cycle after reset is taken
    @(negedge hclk);
    hresetn = 1'b1;
    list = '{write_word(8'h00, 32'h0102_0304)};
    run(list);
    check(thresholds == 32'h0102_0304, "write in the first cycle after reset");

    // Read back every register
    read_data.delete();
    responses.delete();
    list = '{read_word(8'h00), read_word(8'h04), read_word(8'h08), read_word(8'h0C), read_word(8'h10)};
    run(list);
    check(read_data[0] == 32'h0102_0304, "THRESH read");
    check(read_data[1] == 32'h0000_0011, "EVENT_COUNT read");
    check(read_data[2] == 32'h0033_0022, "DROP_COUNT read");
    check(read_data[3] == 32'h0000_0044, "STRAY_COUNT read");
    check(read_data[4] == 32'h0000_0002, "STATUS read");
    check(responses.sum() with (int'(item)) == 0, "reads answered OKAY");

    // haddr[1:0] is not decoded
    read_data.delete();
    list = '{read_word(8'h13)};
    run(list);
    check(read_data[0] == 32'h0000_0002, "low address bits ignored");

    // Write then read of THRESH in the next transfer returns the new value
    read_data.delete();
    list = '{write_word(8'h00, 32'hCAFE_F00D), read_word(8'h00)};
    run(list);
    check(read_data[1] == 32'hCAFE_F00D, "read after write returns the new value");

    // A write to a read-only register is ignored with OKAY
    read_data.delete();
    responses.delete();
    list = '{write_word(8'h04, 32'hFFFF_FFFF), read_word(8'h04)};
    run(list);
    check(responses[0] == 1'b0 && read_data[1] == 32'h0000_0011, "read-only write ignored");

    // Byte access and an unmapped address get ERROR and change nothing
    read_data.delete();
    responses.delete();
    list = '{write_word(8'h00, 32'h1111_1111, 3'd0), write_word(8'h14, 32'h2222_2222), read_word(8'h40), read_word(8'h00, 3'd1), read_word(8'h00)};
    run(list);
    check(responses[0] && responses[1] && responses[2] && responses[3], "unsupported accesses answered ERROR");
    check(!responses[4] && read_data[4] == 32'hCAFE_F00D, "THRESH unchanged by failed writes");
    check(read_data[2] == 32'd0 && read_data[3] == 32'd0, "no data from failed reads");

    // Counters and status follow the crossing copy
    core_reset = 1'b1;
    thresholds_loaded = 1'b0;
    read_data.delete();
    list = '{read_word(8'h10)};
    run(list);
    check(read_data[0] == 32'h0000_0001, "STATUS shows the core in reset");

    // IDLE transfers get a zero-wait OKAY
    hsel = 1'b1;
    htrans = 2'b00;
    step();
    step();
    check(hreadyout && !hresp, "IDLE answered OKAY");
    idle_phase();

    // Fabric reset in mid-traffic
    list = '{write_word(8'h00, 32'h5555_AAAA)};
    run(list);
    @(negedge hclk);
    hresetn = 1'b0;
    #1;
    check(thresholds == DEFAULT_THRESHOLDS && hreadyout && !hresp && hrdata == 32'd0, "fabric reset");
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b1;
    haddr = 8'h00;
    step();
    hwdata = 32'h7777_7777;
    step();
    check(thresholds == DEFAULT_THRESHOLDS, "no transfer taken in reset");
    idle_phase();
    @(negedge hclk);
    hresetn = 1'b1;
    read_data.delete();
    list = '{read_word(8'h00)};
    run(list);
    check(read_data[0] == DEFAULT_THRESHOLDS, "read in the first cycle after reset");

    step();
    $display("ahb registers: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("AHB register testbench failed");
    end
    $finish;
  end

endmodule
