// ===========================================================================
// files.f : RTL sources in compile order
// ===========================================================================
rtl/ipe_pkg.sv
rtl/ipe_parameters_pkg.sv
rtl/ipe_sync.sv
rtl/ipe_clock_gate.sv
rtl/ipe_sram_1024x64.sv
rtl/ipe_sram_64x64.sv
rtl/ipe_sram_512x64.sv
rtl/ipe_sample_writer.sv
rtl/ipe_sequencer.sv
rtl/ipe_window_sum.sv
rtl/ipe_neighbor_sum.sv
rtl/ipe_cleaning.sv
rtl/ipe_moments_accumulator.sv
rtl/ipe_moments.sv
rtl/ipe_parameters_sequencer.sv
rtl/ipe_parameters_engine.sv
rtl/ipe_parameters.sv
rtl/ipe_handshake_core.sv
rtl/ipe_handshake_fabric.sv
rtl/ipe_ahb_regs.sv
rtl/ipe.sv
