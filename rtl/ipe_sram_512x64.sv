// ===========================================================================
// ipe_sram_512x64.sv : pixel table SRAM macro wrapper
// ===========================================================================

module ipe_sram_512x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        en,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  output logic [63:0] rdata
);

  logic [63:0] macro_rdata;
  logic        macro_enable;

  // Macro
  // The enable is held off while the chains shift, so scan data never
  // reaches the array.
  assign macro_enable = en & ~scan_en;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (macro_enable),
    .A_WEN       (we),
    .A_REN       (~we),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_rdata),
    .A_BM        (wmask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0)
  );

  // Read capture
  // Loaded every cycle with no enable, so the read access sees no mux in
  // front of the register. The macro holds its output between reads.
  always_ff @(posedge clk) begin
    rdata <= macro_rdata;
  end

endmodule
