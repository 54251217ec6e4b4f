# ==============================================================================
# noise.mk : crosstalk on the reset and clock trees, at transistor level
# ==============================================================================
# Sign-off measures no crosstalk. tests/noise/reset_noise.py simulates each
# net of the reset trees of a final netlist with its SPEF: its driver held,
# every coupled neighbour switching at once toward the asserting level, and
# its loads as cells of the kit (integration guide, section 10).

# The include must not change the Makefile's default goal.
noise_default_goal := $(.DEFAULT_GOAL)

NOISE_KIT      ?= $(PDK_ROOT)/ihp-sg13g2
NOISE_JOBS     ?= $(NUM_THREADS)
NOISE_CORNERS  ?= slow,fast
# The net that the layout tool's repair steps name in the base and the
# saturation revision (tools/logs/crosstalk_warnings.txt)
NOISE_NAMED    ?= net29349

NOISE_NETLIST_base  := $(BUILD)/13_final.v
NOISE_SPEF_base     := $(BUILD)/13_final.spef
NOISE_NETLIST_eco    = $(ECO_FINAL).v
NOISE_SPEF_eco       = $(ECO_FINAL).spef
NOISE_NETLIST_metal  = $(METAL_FINAL).v
NOISE_SPEF_metal     = $(METAL_FINAL).spef

NOISE_NETLIST  ?= $(NOISE_NETLIST_$(REVISION))
NOISE_SPEF     ?= $(NOISE_SPEF_$(REVISION))
NOISE_DIR      ?= build/noise/$(REVISION)

NOISE_RUN = python3 tests/noise/reset_noise.py --kit $(NOISE_KIT) --corners $(NOISE_CORNERS) --jobs $(NOISE_JOBS)

.PHONY: reset-noise reset-noise-fault

# The check reads the layout's results as they are and builds nothing.
reset-noise:
	@for input in $(NOISE_NETLIST) $(NOISE_SPEF); do \
	    test -s $$input || { echo "reset-noise: NOISE FAIL, $$input is missing ($(REVISION) revision)"; exit 1; }; \
	done
	@rm -rf $(NOISE_DIR)/decks; mkdir -p $(NOISE_DIR)
	@start=$$(date +%s); \
	$(NOISE_RUN) --netlist $(NOISE_NETLIST) --spef $(NOISE_SPEF) --named $(NOISE_NAMED) \
	    --report $(NOISE_DIR)/nets.txt --work $(NOISE_DIR)/decks > $(NOISE_DIR)/noise.log 2>&1; status=$$?; \
	cat $(NOISE_DIR)/noise.log; echo "reset-noise: $(REVISION) revision, $$(( $$(date +%s) - start )) s, report $(NOISE_DIR)/nets.txt"; \
	exit $$status

# Fault: the named net of the base with ten times its coupling must fail,
# since the glitch then passes down the tree and resets registers. (Three
# times its coupling still passes: the next buffers filter the glitch.)
reset-noise-fault:
	@test -s $(NOISE_NETLIST_base) && test -s $(NOISE_SPEF_base) || { echo "reset-noise-fault: FAIL, base netlist or SPEF missing"; exit 1; }
	@rm -rf build/noise/fault; mkdir -p build/noise/fault
	@status=0; \
	$(NOISE_RUN) --netlist $(NOISE_NETLIST_base) --spef $(NOISE_SPEF_base) --named $(NOISE_NAMED) \
	    --only $(NOISE_NAMED) --fault $(NOISE_NAMED)=10 \
	    --report build/noise/fault/nets.txt --work build/noise/fault/decks > build/noise/fault/noise.log 2>&1 || status=$$?; \
	cat build/noise/fault/noise.log; \
	if [ $$status -eq 1 ] && grep -q '^NOISE FAIL: .* 0 could not be simulated, [1-9][0-9]* over the bound' build/noise/fault/noise.log; then \
	    echo "reset-noise-fault: PASS, ten times the coupling on $(NOISE_NAMED) fails the check"; \
	else \
	    echo "reset-noise-fault: FAIL, ten times the coupling on $(NOISE_NAMED) did not fail the check (exit $$status)"; exit 1; \
	fi

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------
# tests/noise/clock_noise.py holds each clock-tree net high and low, with its
# neighbours switching away from that level, and fails on a register that
# takes a false edge. The SRAMs' clock pins are loaded with the capacitance
# of their slow views and reported, since the kit has no transistor netlist
# of the macros. A revision built on the base's database runs only the nets
# that tests/noise/changed_nets.py finds changed against the base's layout
# (with the nets one cell above them); the others give the base's result.
CLOCK_NOISE_FAULT ?= clknet_leaf_156_clk

CLOCK_NOISE_RUN = python3 tests/noise/clock_noise.py --kit $(NOISE_KIT) --corners $(NOISE_CORNERS) \
    --jobs $(NOISE_JOBS) --macro-views $(VIEWS)

.PHONY: clock-noise clock-noise-fault

clock-noise: $(VIEWS)
	@for input in $(NOISE_NETLIST) $(NOISE_SPEF); do \
	    test -s $$input || { echo "clock-noise: CLOCK NOISE FAIL, $$input is missing ($(REVISION) revision)"; exit 1; }; \
	done
	@rm -rf $(NOISE_DIR)/clock_decks; mkdir -p $(NOISE_DIR)
	@start=$$(date +%s); only=""; \
	if [ "$(REVISION)" != base ]; then \
	    python3 tests/noise/changed_nets.py $(NOISE_NETLIST_base) $(NOISE_SPEF_base) $(NOISE_NETLIST) $(NOISE_SPEF) \
	        > $(NOISE_DIR)/clock_changed.txt || exit 1; \
	    test -s $(NOISE_DIR)/clock_changed.txt || { echo "clock-noise: no list of changed nets"; exit 1; }; \
	    if [ "$$(cat $(NOISE_DIR)/clock_changed.txt)" = "" ]; then \
	        echo "clock-noise: no clock-tree net of the $(REVISION) revision differs from the base's, whose run stands"; exit 0; \
	    fi; \
	    only="--only $$(cat $(NOISE_DIR)/clock_changed.txt)"; \
	fi; \
	$(CLOCK_NOISE_RUN) --netlist $(NOISE_NETLIST) --spef $(NOISE_SPEF) $$only \
	    --report $(NOISE_DIR)/clock_nets.txt --work $(NOISE_DIR)/clock_decks > $(NOISE_DIR)/clock_noise.log 2>&1; status=$$?; \
	cat $(NOISE_DIR)/clock_noise.log; echo "clock-noise: $(REVISION) revision, $$(( $$(date +%s) - start )) s, report $(NOISE_DIR)/clock_nets.txt"; \
	exit $$status

# Fault: a leaf net of the base with sixty times its coupling must fail, since
# its registers then take a false edge. (Twenty times still passes: the
# glitch, 0.83 of the supply at the clock pins, is too short to clock them.)
clock-noise-fault: $(VIEWS)
	@test -s $(NOISE_NETLIST_base) && test -s $(NOISE_SPEF_base) || { echo "clock-noise-fault: FAIL, base netlist or SPEF missing"; exit 1; }
	@rm -rf build/noise/clock_fault; mkdir -p build/noise/clock_fault
	@status=0; \
	$(CLOCK_NOISE_RUN) --netlist $(NOISE_NETLIST_base) --spef $(NOISE_SPEF_base) \
	    --only $(CLOCK_NOISE_FAULT) --fault $(CLOCK_NOISE_FAULT)=60 \
	    --report build/noise/clock_fault/clock_nets.txt --work build/noise/clock_fault/decks > build/noise/clock_fault/clock_noise.log 2>&1 || status=$$?; \
	tail -3 build/noise/clock_fault/clock_noise.log; \
	if [ $$status -eq 1 ] && grep -q '^CLOCK NOISE FAIL: .* 0 could not be simulated, [1-9][0-9]* over the bound' build/noise/clock_fault/clock_noise.log \
	    && grep -q 'DFF.*/Q moves by' build/noise/clock_fault/clock_noise.log; then \
	    echo "clock-noise-fault: PASS, sixty times the coupling on $(CLOCK_NOISE_FAULT) gives its registers a false edge"; \
	else \
	    echo "clock-noise-fault: FAIL, sixty times the coupling on $(CLOCK_NOISE_FAULT) did not fail the check (exit $$status)"; exit 1; \
	fi

.DEFAULT_GOAL := $(noise_default_goal)
