// ===========================================================================
// waivers.vlt : lint waivers for the sweep unit testbench
// ===========================================================================
`verilator_config

// Kit macro models
lint_off -file "*/sg13g2_sram/verilog/*"
