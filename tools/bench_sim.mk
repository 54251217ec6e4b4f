# ==============================================================================
# bench_sim.mk : simulator runs that their caller judges
# ==============================================================================

# Arguments: top module, source list, plusargs, log. The simulator's exit
# status is appended to the log as its last line, so that the caller can
# also judge runs that must fail.
bench_sim = timeout $(SIM_WALL_S) $(SIM) $(KIT_MODELS) -f $(2) --top $(1) --timescale 1ns/1ps \
    $(3) --seed $(SIM_SEED) --threads $(SIM_THREADS) > $(4) 2>&1; echo "exit status $$?" >> $(4)
