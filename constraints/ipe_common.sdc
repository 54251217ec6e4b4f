# ==============================================================================
# ipe_common.sdc : clocks, interfaces and crossing of both modes
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]

set_clock_uncertainty -setup 0.30 [get_clocks clk]
set_clock_uncertainty -setup 0.60 [get_clocks hclk]
set_clock_uncertainty -hold  0.05 [get_clocks {clk hclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Test mode
# ------------------------------------------------------------------------------
# test_mode selects the test configuration and is held for the whole of each
# mode: 0 in functional operation, 1 in scan shift and capture.
set_case_analysis $test_state [get_ports test_mode]

# scan_en stays 0 throughout functional operation. In test mode it switches
# between the last shift edge and the capture edge, and back, so the shift
# mode leaves it free and times it against its budget (South, below).
if {$test_state == 0} {
    # Functional operation holds the scan enable at 0.
    set_case_analysis 0 [get_ports scan_en]
}

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Port environment
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# The SRAM views give the read-data limit as 6.4e-14 under a picofarad unit.
# The design limit takes the intended 64 fF, where their delay tables end.
set_max_capacitance 0.064 [current_design]

source /opt/signoff/sdc.tcl
set core_reference   [at_mean_arrival clk]
set fabric_reference [at_mean_arrival hclk]
set core_budget      [expr {0.4 * $clk_period}]
set fabric_budget    [expr {0.4 * $hclk_period}]

# ------------------------------------------------------------------------------
# West: sample stream and core reset
# ------------------------------------------------------------------------------
set west_inputs [get_ports {smp_valid smp_start smp_data[*]}]
set_input_delay {*}$core_reference -max $west_budget $west_inputs
set_input_delay {*}$core_reference -min 0.0          $west_inputs

# The reset is released synchronously by the chip's reset controller, so its
# release is timed as a core input (recovery and removal).
set_input_delay {*}$core_reference -max $core_budget [get_ports rst_n]
set_input_delay {*}$core_reference -min 0.0          [get_ports rst_n]

# ------------------------------------------------------------------------------
# East: parameter record
# ------------------------------------------------------------------------------
set east_outputs [get_ports {rec_valid rec_first rec_data[*]}]
set_output_delay {*}$core_reference -max $east_budget $east_outputs
set_output_delay {*}$core_reference -min 0.0          $east_outputs

# ------------------------------------------------------------------------------
# North: AHB-Lite slave and fabric reset
# ------------------------------------------------------------------------------
set ahb_inputs  [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay  {*}$fabric_reference -max $ahb_budget $ahb_inputs
set_input_delay  {*}$fabric_reference -min 0.0         $ahb_inputs
set_output_delay {*}$fabric_reference -max $ahb_budget $ahb_outputs
set_output_delay {*}$fabric_reference -min 0.0         $ahb_outputs

# ------------------------------------------------------------------------------
# South: scan and test
# ------------------------------------------------------------------------------
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_reference -max $core_budget $core_scan_inputs
set_input_delay  {*}$core_reference -min 0.0          $core_scan_inputs
set_output_delay {*}$core_reference -max $core_budget $core_scan_outputs
set_output_delay {*}$core_reference -min 0.0          $core_scan_outputs

set_input_delay  {*}$fabric_reference -max $fabric_budget [get_ports {scan_in[7]}]
set_input_delay  {*}$fabric_reference -min 0.0            [get_ports {scan_in[7]}]
set_output_delay {*}$fabric_reference -max $fabric_budget [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_reference -min 0.0            [get_ports {scan_out[7]}]

# scan_en and test_mode take 40% of each clock's period. The case analysis
# above holds test_mode in both modes and scan_en in the functional mode,
# where these delays time nothing; in the shift mode they time scan_en.
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core_reference   -max $core_budget   $test_inputs
set_input_delay {*}$core_reference   -min 0.0            $test_inputs
set_input_delay {*}$fabric_reference -max $fabric_budget $test_inputs -add_delay
set_input_delay {*}$fabric_reference -min 0.0            $test_inputs -add_delay

# scan_en has a budget against each clock, and a register takes it against
# its own clock. The two clocks are asynchronous, so the delay counted from
# one clock's edge says nothing at the other clock's registers: those pairs
# are cut here, and the crossing bounds below do not time them.
set_false_path -from [get_clocks hclk] -through [get_ports scan_en] -to [get_clocks clk]
set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks hclk]

# ------------------------------------------------------------------------------
# Clock domain crossing
# ------------------------------------------------------------------------------
# The threshold and status handshake passes two-stage synchronizers, so the
# crossing is bounded by one core period instead of a phase relation.
set_max_delay 9.433 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks hclk]
set_max_delay 9.433 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]

# Hold between asynchronous clocks has no defined edge pair, so only the
# maximum delay above is kept.
set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
