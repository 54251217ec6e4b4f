# ==============================================================================
# tools.mk : tool commands of the flow
# ==============================================================================

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
SYNTH        = gatesyn tools/synth.tcl
UNIT_COUNTS  = gatesyn tools/unit_counts.tcl
SPARE_SYNTH  = gatesyn tools/spare_synth.tcl
REFERENCE    = gatesyn ref

# Timing summary line of the synthesis log
SYNTH_SUMMARY = grep -h "FLOW-040"

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
PNR          = laypnr -exit -no_splash -threads $(NUM_THREADS)

# Procedures for the steps that the layout scripts take from laypnr beyond
# OpenROAD's commands
export LAYOUT_HOOKS := $(abspath tools/layout_hooks.tcl)

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------
EQUIVALENCE  = eqcheck --config

# The reference is the RTL read as word-level cells, with the SRAMs as boxes
# from their Liberty views. The checker refuses paths through a link and
# inputs in its own folder, so it runs in the real build folder with the
# inputs one folder below. In a netlist with scan the scan outputs are taken
# off both designs, since the chains are compared with the scan enable held
# low. In the netlist they stay as a wire, which the port buffers of a
# routed netlist still drive. A register that resets to one is stored
# inverted, as the kit has no flop with an asynchronous set, so registers
# are compared from reset rather than paired.
EQ_NETLIST   ?= $(BUILD)/synth.v
EQ_DIR       ?= $(BUILD)/eqcheck
EQ_LIBS      := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(VIEWS)
EQ_WALL_S    ?= 3600
EQ_HINTS     ?= $(BUILD)/stages

# Where the designs start. reset: both resets held for two cycles, and each
# power-up of the candidate must act as one of the golden (the proofs of
# the flow). coupled: only the fabric reset is held, and the core's
# registers power up in any state that is alike in paired bits. settled:
# no reset, any power-up, compared after a few ticks. The last two claim
# more than the first, and start the core mid-event, where a run from reset
# needs over 3,000 cycles to reach the first sweep.
EQ_START     ?= reset

define equivalence_job
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	if grep -q 'sg13g2_sdf' $(EQ_NETLIST); then \
	    sed -E -e 's/^( *)output \[7:0\] scan_out;/\1wire [7:0] scan_out;/' -e '/^ *assign scan_out\[/d' \
	        -e 's/^( *)scan_out,$$/\1/' -e 's/, *scan_out\);/);/' $(EQ_NETLIST) > $(EQ_DIR)/in/netlist.v; \
	    removed="--remove-port scan_out"; \
	else \
	    cp $(EQ_NETLIST) $(EQ_DIR)/in/netlist.v; \
	fi; \
	$(REFERENCE) --top $(TOP) $(addprefix --lib ,$(EQ_LIBS)) $$removed \
	    --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/reference.v \
	    $(filter-out $(RTL_FILES),$(RTL_SOURCES)) > $(EQ_DIR)/reference.log 2>&1
	@golden_x=free; \
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQ_DIR)/in/findings.txt; then golden_x=dont_care; fi; \
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: $(TOP)"; \
	  echo "verilog_design2_top: $(TOP)"; \
	  echo "liberty_files: [$$(realpath $(EQ_LIBS) | paste -sd, | sed 's/,/, /g')]"; \
	  echo "coarse_cells: true"; \
	  case "$(EQ_START)" in \
	    reset) echo "golden_x: $$golden_x"; echo "mode: replace"; \
	           echo "reset: {rst_n: 0, hresetn: 0}"; echo "reset_cycles: 2";; \
	    coupled) echo "mode: reset"; echo "reset: {hresetn: 0}"; echo "reset_cycles: 2"; \
	           echo "unset_registers: coupled";; \
	    settled) echo "mode: settled";; \
	    *) echo "EQ_START=$(EQ_START) is none of reset, coupled, settled" >&2; exit 1;; \
	  esac; \
	  echo "clock: [clk, hclk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "hints: ['$$(realpath $(EQ_HINTS))']"; \
	  echo "budget_wall_s: $(EQ_WALL_S)"; \
	  echo "threads: $(NUM_THREADS)"; \
	  echo "report_json: report.json"; \
	  echo "trace_vcd: trace.vcd"; \
	  echo "log_file: eqcheck.log"; } > $(EQ_DIR)/job.yaml
endef

define equivalence
$(equivalence_job)
	cd $$(realpath $(EQ_DIR)) && start=$$(date +%s) && $(EQUIVALENCE) job.yaml > run.log 2>&1; \
	    status=$$?; grep -h "Verdict" run.log; \
	    echo "equivalence: exit $$status after $$(( $$(date +%s) - start )) s"; exit $$status
endef

# Proof expected to fail
# The job on a netlist with a gate changed passes only on the verdict
# NOT-EQUIVALENT with exit 1, both read. An equal verdict, no answer
# (exit 2), a refused input or a crash fails it. The report's reason names
# the port and the frame of the trace at which the designs part.
define equivalence_negative
$(equivalence_job)
	cd $$(realpath $(EQ_DIR)) && start=$$(date +%s) && $(EQUIVALENCE) job.yaml > run.log 2>&1; \
	    status=$$?; grep -h "Verdict" run.log; \
	    echo "equivalence: exit $$status after $$(( $$(date +%s) - start )) s"; \
	    grep -o '"why":"[^"]\+"' report.json 2>/dev/null; \
	    if [ $$status -eq 1 ] && grep -q "Verdict: NOT-EQUIVALENT (exit 1)" run.log; then \
	        echo "negative proof: the changed netlist is told apart"; \
	    else \
	        echo "negative proof: expected NOT-EQUIVALENT (exit 1), got exit $$status"; exit 1; \
	    fi
endef
