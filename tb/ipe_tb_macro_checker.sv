// ===========================================================================
// ipe_tb_macro_checker.sv : SRAM macro enable during scan shift
// ===========================================================================

`timescale 1ns/1ps

module ipe_tb_macro_checker
  import ipe_tb_pkg::*;
(
  input  logic clk,
  input  logic enable,
  input  logic scan_en
);

  // The bench drives scan_en just after a rising edge, so the value at the
  // edge is the one of the cycle that the macro samples.
  always @(posedge clk)
    if (scan_en === 1'b1 && enable !== 1'b0)
      fail("macros", $sformatf("%m enabled while scan_en is high"));

endmodule
