# ==============================================================================
# ipe_small_hooks.txt : small-image flag ports on the base layout
# ==============================================================================
# One hook a line: delta port, kind, base object, reason.
#   q        the net on the output of a base register
#   d        the net now on the data pin of a base register
#   drive_d  the port drives the data pin of a base register

npix_held[10:0]     q        u_parameters.npix_held[10:0]   accepted-pixel count of the record
record_load         q        u_sequencer.record_load        record load cycle
record_next         d        record_words[42]               next state of bit 42 without the flag
record_next_small   drive_d  record_words[42]               next state of bit 42 with the flag
