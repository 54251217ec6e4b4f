// ===========================================================================
// ipe_clock_gate.sv : clock gate cell wrapper
// ===========================================================================

module ipe_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_enable,
  output logic gclk
);

  sg13g2_slgcp_1 u_gate (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (scan_enable),
    .GCLK (gclk)
  );

endmodule
