# ==============================================================================
# ipe_shift.sdc : scan shift mode constraints
# ==============================================================================

# Both clock pins are driven at 25 MHz, and every port gets 40% of the period.
set clk_period       40.0
set hclk_period      40.0
set test_state       1
set west_budget      16.0
set east_budget      16.0
set ahb_budget       16.0

source [file join [file dirname [info script]] ipe_common.sdc]
