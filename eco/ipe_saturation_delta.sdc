# ==============================================================================
# ipe_saturation_delta.sdc : clock of the saturation logic alone
# ==============================================================================

# The layout joins each register to a leaf of its own unit's clock, so one
# core clock stands for all of them here.
create_clock -name clk -period 9.433 [get_ports clk]
