// ===========================================================================
// ipe_tb_gates.sv : top-level testbench with gate and macro checks
// ===========================================================================

`timescale 1ns/1ps

module ipe_tb_gates;
  import ipe_tb_pkg::*;

  ipe_tb bench ();

  // -------------------------------------------------------------------------
  // Gated clocks and macro enables
  // -------------------------------------------------------------------------
  // The checkers are bound to cells and macros rather than connected to
  // named nets, because the design is flattened for mutants and its nets
  // then lose their names.
  bind sg13g2_slgcp_1 ipe_tb_gate_checker u_gate_checker (
    .clk   (CLK),
    .rst_n (ipe_tb_gates.bench.rst_n),
    .shift (ipe_tb_gates.bench.scan_en & ipe_tb_gates.bench.test_mode),
    .gclk  (GCLK)
  );

  bind RM_IHPSG13_1P_1024x64_c2_bm_bist ipe_tb_macro_checker u_macro_checker (
    .clk     (A_CLK),
    .enable  (A_MEN),
    .scan_en (ipe_tb_gates.bench.scan_en)
  );

  bind RM_IHPSG13_1P_64x64_c2_bm_bist ipe_tb_macro_checker u_macro_checker (
    .clk     (A_CLK),
    .enable  (A_MEN),
    .scan_en (ipe_tb_gates.bench.scan_en)
  );

  bind RM_IHPSG13_1P_512x64_c2_bm_bist ipe_tb_macro_checker u_macro_checker (
    .clk     (A_CLK),
    .enable  (A_MEN),
    .scan_en (ipe_tb_gates.bench.scan_en)
  );

  // -------------------------------------------------------------------------
  // Windows judged
  // -------------------------------------------------------------------------
  // Every matched record had an event that ran to its end, so each gate must
  // have had at least as many windows judged. The check runs after the
  // verdict line and prints only on failure.
  final begin
    int earlier;
    earlier = errors;
    if (gate_windows.size() != $size(gate_schedule))
      fail("gates", $sformatf("%0d clock gates found, the schedule has %0d", gate_windows.size(), $size(gate_schedule)));
    foreach (gate_windows[unit])
      if (gate_windows[unit] < bench.u_records.records_matched)
        fail("gates", $sformatf("%0d windows of unit %s judged for %0d matched records",
                                gate_windows[unit], unit, bench.u_records.records_matched));
    if (errors > earlier)
      $display("BENCH FAIL %s: clock gate windows", test_name);
  end

endmodule
