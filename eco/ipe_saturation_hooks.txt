# ==============================================================================
# ipe_saturation_hooks.txt : saturation logic ports on the base layout
# ==============================================================================
# One hook a line: delta port or register, kind, base object, reason.
# Kinds of input ports:
#   pin     the net on a pin of a base instance
#   q       the net on the output of a base register
#   d       the net now on the data pin of a base register
#   keep    the other input of the gate that drives a base register's data
#           pin, the one that does not come from the register itself
# Kinds of output ports:
#   drive_d    the port drives the data pin of a base register
#   drive_pin  the port drives a pin of a base instance
# Other kinds:
#   join_d     the data pin of a base register moves to an input port's net
#   register   the delta register takes the name of the patched design's
#              register, and joins nets of the clock, reset and scan
#              enable trees of the base registers that the pattern in the
#              fourth column names
# Buses are given as [high:low] on both sides, bit by bit in order.

# ------------------------------------------------------------------------------
# Sample macros
# ------------------------------------------------------------------------------
early_read_bank0[35:0]   pin  u_smp_b0_w0.u_sram/A_DOUT[35:0]   samples 0 to 2 of bank 0 have no capture register
early_read_bank1[35:0]   pin  u_smp_b1_w0.u_sram/A_DOUT[35:0]   samples 0 to 2 of bank 1 have no capture register
late_read_bank0[35:0]    pin  u_smp_b0_w2.u_sram/A_DOUT[63:28]  samples 13 to 15 of bank 0 have no capture register
late_read_bank1[35:0]    pin  u_smp_b1_w2.u_sram/A_DOUT[63:28]  samples 13 to 15 of bank 1 have no capture register
fill_bank                q    u_sequencer.fill_bank             selects the bank under processing

# ------------------------------------------------------------------------------
# Window-sum unit
# ------------------------------------------------------------------------------
window_samples[11:0]     q    u_window_sum.sample[0][11:0]      sample 3, the first one in a window
window_samples[23:12]    q    u_window_sum.sample[1][11:0]      sample 4
window_samples[35:24]    q    u_window_sum.sample[2][11:0]      sample 5
window_samples[47:36]    q    u_window_sum.sample[3][11:0]      sample 6
window_samples[59:48]    q    u_window_sum.sample[4][11:0]      sample 7
window_samples[71:60]    q    u_window_sum.sample[5][11:0]      sample 8
window_samples[83:72]    q    u_window_sum.sample[6][11:0]      sample 9
window_samples[95:84]    q    u_window_sum.sample[7][11:0]      sample 10
window_samples[107:96]   q    u_window_sum.sample[8][11:0]      sample 11
window_samples[119:108]  q    u_window_sum.sample[9][11:0]      sample 12, the last one in a window

# ------------------------------------------------------------------------------
# Neighbor-sum unit
# ------------------------------------------------------------------------------
line_flag                drive_pin  u_line_r0_h1.u_sram/A_DIN[34]  line-buffer bit 98 was tied low
line_flag                drive_pin  u_line_r1_h1.u_sram/A_DIN[34]  line-buffer bit 98 was tied low
line_flag                drive_pin  u_line_r2_h1.u_sram/A_DIN[34]  line-buffer bit 98 was tied low
node_saturated           q        u_neighbor_sum.saturated_node[3]  flag of the pixel at the peak stage
seed_next                d        u_neighbor_sum.pixel_x[18]        seed flag before the rule
seed_flag                drive_d  u_neighbor_sum.pixel_x[18]        a saturated pixel never seeds
boundary_next            d        u_neighbor_sum.pixel_x[19]        boundary flag before the rule
boundary_flag            drive_d  u_neighbor_sum.pixel_x[19]        the clamped charge clears every boundary threshold
pixel_saturated          q        u_neighbor_sum.pixel_d[4][20]     flag of the pixel at the table write
charge_next[12:0]        d        u_neighbor_sum.pt_entry[12:0]     charge bits before the clamp
table_charge[12:0]       drive_d  u_neighbor_sum.pt_entry[12:0]     charge clamped to 65,535
pixel_saturated          join_d   u_neighbor_sum.pt_entry[15:13]    charge bits 15 to 13 were tied low
table_write              q        u_neighbor_sum.pt_we              pixel-table write of one pixel
table_saturated          q        u_neighbor_sum.pt_entry[30]       saturated bit of the entry written
sweep_start              q        u_sequencer.sweep_start           clears the count, as it clears the seed count
sweep_enable             q        u_sequencer.sweep_enable          the neighbor-sum clock runs, so the write flag is new

# ------------------------------------------------------------------------------
# Parameter unit
# ------------------------------------------------------------------------------
held_next[10:0]          d        u_parameters.sat_count_held[10:0]  held count, which the base loads with zero
held_count[10:0]         drive_d  u_parameters.sat_count_held[10:0]  loads the count of the sweep
held_keep                keep     u_parameters.sat_count_held[0]     low in the cycle that loads the record fields

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------
early_scale_bank0        register  u_smp_b0_w0.full_scale  u_smp_b0_w0.rdata[*]  beside the column 0 bank 0 pins
early_scale_bank1        register  u_smp_b1_w0.full_scale  u_smp_b1_w0.rdata[*]  beside the column 0 bank 1 pins
late_scale_bank0         register  u_smp_b0_w2.full_scale  u_smp_b0_w2.rdata[*]  beside the column 2 bank 0 pins
late_scale_bank1         register  u_smp_b1_w2.full_scale  u_smp_b1_w2.rdata[*]  beside the column 2 bank 1 pins
edge_saturated           register  u_window_sum.edge_saturated   u_window_sum.*   window-sum clock
pair_saturated           register  u_window_sum.pair_saturated   u_window_sum.*   window-sum clock
slot_saturated           register  u_window_sum.slot_saturated   u_window_sum.*   window-sum clock
own_saturated            register  u_neighbor_sum.own_saturated  u_neighbor_sum.*  neighbor-sum clock
saturated_count[10:0]    register  saturated_count[10:0]  record_words[*]  core clock, beside the record register
