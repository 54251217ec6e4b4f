# ==============================================================================
# ipe_func.sdc : functional mode constraints
# ==============================================================================

set clk_period       9.433
set hclk_period      20.0
set test_state       0
set west_budget      4.2
set east_budget      3.8
set ahb_budget       9.0

source [file join [file dirname [info script]] ipe_common.sdc]
