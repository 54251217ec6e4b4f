# ==============================================================================
# noise.mk : crosstalk on the reset trees, at transistor level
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

.DEFAULT_GOAL := $(noise_default_goal)
