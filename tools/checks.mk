# ==============================================================================
# checks.mk : four-state reset check and scan flush in the simulator
# ==============================================================================

# The include must not change the Makefile's default goal.
checks_default_goal := $(.DEFAULT_GOAL)

CHECKS        ?= build/checks
SIM           := poppy sim
SIM_SEED      ?= 1
SIM_THREADS   ?= 4
SIM_WALL_S    ?= 900

XPROP_RTL     ?= rtl/files.f
XPROP_NETLIST ?= $(BUILD)/synth.v
SCAN_NETLIST  ?= $(BUILD)/5_stitch.v

.PHONY: xprop xprop-netlist scan-flush

# ------------------------------------------------------------------------------
# Kit models
# ------------------------------------------------------------------------------
KIT_SRAM      := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
KIT_CELLS     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
KIT_MODELS     = -DFUNCTIONAL \
                 $(KIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                 $(foreach macro,$(MACROS),$(KIT_SRAM)/$(macro).v) \
                 -v $(KIT_CELLS)/sg13g2_udp.v \
                 -v $(KIT_CELLS)/sg13g2_stdcell.v

# ------------------------------------------------------------------------------
# Simulation run
# ------------------------------------------------------------------------------
# Arguments: log name, simulator arguments, verdict line. A run passes only
# with exit status 0 and its verdict line in the log, so a run that stops
# early or is cut off by the time limit fails.
define sim_check
	@mkdir -p $(dir $(CHECKS)/$(1))
	@timeout $(SIM_WALL_S) $(SIM) $(2) --seed $(SIM_SEED) --threads $(SIM_THREADS) \
	    > $(CHECKS)/$(1).log 2>&1; status=$$?; \
	grep -E '^(xprop|scan|XPROP|SCAN)|[Ee]rror|ERROR' $(CHECKS)/$(1).log | head -40; \
	if [ $$status -eq 0 ] && grep -qx '$(3)' $(CHECKS)/$(1).log; then \
	    echo "$(1): pass"; \
	else \
	    echo "$(1): FAIL (exit $$status), see $(CHECKS)/$(1).log"; exit 1; \
	fi
endef

# ------------------------------------------------------------------------------
# Four-state reset check
# ------------------------------------------------------------------------------
xprop:
	$(call sim_check,xprop,-f $(XPROP_RTL) $(KIT_MODELS) tests/xprop/xprop_tb.sv --top tb,XPROP PASS)

# The netlist's cells run from their kit models without timing.
xprop-netlist: $(XPROP_NETLIST)
	$(call sim_check,xprop_netlist,-nospecify $(XPROP_NETLIST) $(KIT_MODELS) tests/xprop/xprop_tb.sv --top tb,XPROP PASS)

# ------------------------------------------------------------------------------
# Scan flush
# ------------------------------------------------------------------------------
# The chain lengths are traced from the netlist and passed to the testbench
# as plusargs.
scan-flush: $(SCAN_NETLIST)
	@mkdir -p $(CHECKS)/scan
	@python3 tests/scan/trace_chains.py $(SCAN_NETLIST) $(CHECKS)/scan/chains.args \
	    > $(CHECKS)/scan/trace.log 2>&1; status=$$?; cat $(CHECKS)/scan/trace.log; exit $$status
	$(call sim_check,scan/flush,-nospecify $(SCAN_NETLIST) $(KIT_MODELS) tests/scan/scan_tb.sv -f $(CHECKS)/scan/chains.args --top tb,SCAN PASS)

.DEFAULT_GOAL := $(checks_default_goal)
