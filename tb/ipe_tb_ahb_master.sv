// ===========================================================================
// ipe_tb_ahb_master.sv : AHB-Lite master and fabric reset driver
// ===========================================================================

`timescale 1ns/1ps

module ipe_tb_ahb_master
  import ipe_tb_pkg::*;
(
  input  logic        hclk,
  output logic        hresetn,
  output logic        hsel,
  output logic [7:0]  haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready_hold,
  input  logic        hready,
  input  logic [31:0] hrdata
);

  typedef struct {
    bit          sel;
    bit [1:0]    trans;
    bit          write;
    bit [7:0]    addr;
    bit [2:0]    size;
    bit [31:0]   wdata;
    int          wait_cycles;
  } op_t;

  op_t         ops[$];
  op_t         no_op;
  logic [31:0] read_data[$];
  int          hold_count = 0;

  // Every task is entered after a rising edge of hclk. Inputs change a short
  // skew after the edge, as on the sample port.

  realtime skew_done = -1.0;

  // The first drive after an edge waits for the skew, later ones at the
  // same instant do not
  task automatic skew();
    if ($realtime != skew_done) begin
      #(DRIVE_SKEW);
      skew_done = $realtime;
    end
  endtask

  initial begin
    hresetn     = 1'b1;
    hsel        = 1'b0;
    haddr       = '0;
    htrans      = 2'b00;
    hwrite      = 1'b0;
    hsize       = 3'd2;
    hwdata      = '0;
    hready_hold = 1'b0;
  end

  // -------------------------------------------------------------------------
  // Transfer list
  // -------------------------------------------------------------------------

  function automatic void add(bit sel, bit [1:0] trans, bit write, bit [7:0] addr,
                              bit [2:0] size = 3'd2, bit [31:0] wdata = 0, int wait_cycles = 0);
    op_t op;
    op.sel         = sel;
    op.trans       = trans;
    op.write       = write;
    op.addr        = addr;
    op.size        = size;
    op.wdata       = wdata;
    op.wait_cycles = wait_cycles;
    ops.push_back(op);
  endfunction

  function automatic void add_write(bit [7:0] addr, bit [31:0] wdata, bit [2:0] size = 3'd2);
    add(1, 2'b10, 1, addr, size, wdata);
  endfunction

  function automatic void add_read(bit [7:0] addr, bit [2:0] size = 3'd2);
    add(1, 2'b10, 0, addr, size);
  endfunction

  // -------------------------------------------------------------------------
  // Pipelined execution
  // -------------------------------------------------------------------------

  task automatic drive_address(bit valid, op_t op);
    skew();
    if (valid) begin
      hsel   = op.sel;
      htrans = op.trans;
      hwrite = op.write;
      haddr  = op.addr;
      hsize  = op.size;
      if (op.wait_cycles > 0) begin
        hready_hold = 1'b1;
        hold_count  = op.wait_cycles;
      end
    end else begin
      hsel   = 1'($urandom);
      htrans = 2'b00;
      hwrite = 1'($urandom);
      haddr  = 8'($urandom);
      hsize  = 3'($urandom);
    end
  endtask

  // Runs the listed transfers back to back and returns after the last data
  // phase. with_release raises hresetn with the first address phase.
  task automatic run(bit with_release = 0);
    op_t address;
    op_t data;
    bit  address_valid;
    bit  data_valid;
    bit  data_ours;
    bit  in_reset;
    bit  ready;
    logic [31:0] rdata;

    skew();
    if (with_release)
      hresetn = 1'b1;
    address_valid = ops.size() > 0;
    if (address_valid)
      address = ops.pop_front();
    drive_address(address_valid, address);
    data_valid = 0;
    data_ours  = 0;

    forever begin
      @(posedge hclk);
      in_reset = !hresetn;
      ready    = hready;
      rdata    = hrdata;
      skew();
      if (in_reset) begin
        ops.delete();
        hold_count  = 0;
        hready_hold = 1'b0;
        drive_address(0, address);
        return;
      end
      if (hold_count > 0) begin
        hold_count--;
        if (hold_count == 0)
          hready_hold = 1'b0;
      end
      if (ready) begin
        if (data_valid && data_ours && !data.write)
          read_data.push_back(rdata);
        data          = address;
        data_valid    = address_valid;
        data_ours     = address_valid && address.sel && address.trans[1];
        hwdata        = (data_valid && data.write) ? data.wdata : $urandom;
        address_valid = ops.size() > 0;
        if (address_valid)
          address = ops.pop_front();
        drive_address(address_valid, address);
        if (!address_valid && !data_valid)
          return;
      end
    end
  endtask

  task automatic write(bit [7:0] addr, bit [31:0] wdata);
    add_write(addr, wdata);
    run();
  endtask

  task automatic read(bit [7:0] addr, output logic [31:0] value);
    add_read(addr);
    run();
    value = read_data.size() > 0 ? read_data[$] : 'x;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      drive_address(0, no_op);
      @(posedge hclk);
    end
  endtask

  // -------------------------------------------------------------------------
  // Fabric reset
  // -------------------------------------------------------------------------

  // Asserted delay ns after the call, held for the given number of rising
  // edges. The caller releases it with run(1) or release_idle.
  task automatic fabric_reset(realtime delay, int cycles);
    #(delay);
    hresetn = 1'b0;
    repeat (cycles) begin
      skew();
      hsel   = 1'($urandom);
      htrans = 2'($urandom);
      haddr  = 8'($urandom);
      hwrite = 1'($urandom);
      hsize  = 3'd2;
      @(posedge hclk);
    end
    skew();
    hsel   = 1'b0;
    htrans = 2'b00;
  endtask

  task automatic release_idle();
    skew();
    hresetn = 1'b1;
    drive_address(0, no_op);
  endtask

endmodule
