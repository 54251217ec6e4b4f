# ==============================================================================
# Makefile : build of the Halfmoon-IPE partition
# ==============================================================================

TOP          := ipe
NUM_THREADS  ?= 8
BUILD        ?= build/ipe
RTL_FILES    ?= rtl/files.f
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SDC_FILE     ?= constraints/ipe_func.sdc
SIGNOFF_FILE ?= signoff/ipe.toml
MACROS       := RM_IHPSG13_1P_1024x64_c2_bm_bist \
                RM_IHPSG13_1P_64x64_c2_bm_bist \
                RM_IHPSG13_1P_512x64_c2_bm_bist

RTL_ENTRIES  := $(shell sed -e 's|//.*||' -e 's|#.*||' -e '/^ *+/d' $(RTL_FILES) 2>/dev/null)
RTL_SOURCES  := $(RTL_FILES) $(foreach file,$(RTL_ENTRIES),$(if $(wildcard $(file)),$(file),$(dir $(RTL_FILES))$(file)))
SDC_SOURCES  := $(wildcard constraints/*.sdc)
FLOW_COMMON  := flow/load.tcl flow/settings.tcl tools/layout_hooks.tcl $(SDC_SOURCES)
VIEWS        := $(foreach macro,$(MACROS),$(BUILD)/views/$(macro)_slow_1p08V_125C.lib)

export TOP NUM_THREADS PLATFORM_DIR SDC_FILE MACROS
export VIEW_DIR := $(BUILD)/views

include tools/tools.mk
include tools/checks.mk
include flow/handoff.mk
include flow/metal.mk
include flow/eco.mk
include tests/eco_bench.mk
include tests/metal_bench.mk
include flow/mask.mk
include flow/latchup.mk
include flow/negative.mk
include tests/noise/noise.mk

.DELETE_ON_ERROR:
.PHONY: all synth unit-counts floorplan pdn place cts route final gds signoff equivalence check-floorplan early ci ci-flow picture picture-spares clean FORCE

all: place

# ------------------------------------------------------------------------------
# Input sums
# ------------------------------------------------------------------------------
# A stage is redone when the content of its inputs changes: each sum file is
# rewritten only when the hashes it lists differ.
define input_sum
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ------------------------------------------------------------------------------
# SRAM views
# ------------------------------------------------------------------------------
# The kit's SRAM views give the read-data limit in farads under a picofarad
# unit. The run-time copy takes 0.064 pF, where their delay tables end.
$(BUILD)/views/%.lib: $(PLATFORM_DIR)/lib/%.lib
	@mkdir -p $(@D)
	sed -e 's/max_capacitance *: *"6.4e-14"/max_capacitance : 0.064/' $< > $@

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
synth: $(BUILD)/synth.v

$(BUILD)/synth.sum: $(RTL_SOURCES) tools/synth.tcl $(SDC_SOURCES) $(VIEWS) FORCE
	$(input_sum)

$(BUILD)/synth.v: $(BUILD)/synth.sum
	rm -rf $(BUILD)/stages $(BUILD)/hints
	SYNTH_DIR=$(BUILD) RTL_FILES=$(RTL_FILES) $(SYNTH) > $(BUILD)/synth.log 2>&1 || (tail -20 $(BUILD)/synth.log; exit 1)
	@$(SYNTH_SUMMARY) $(BUILD)/synth.log || true

# Cell count of each unit, from a synthesis that keeps the units apart
unit-counts: $(BUILD)/counts/units.txt

$(BUILD)/counts/units.txt: $(BUILD)/synth.sum tools/unit_counts.tcl
	@mkdir -p $(@D)
	COUNT_DIR=$(@D) RTL_FILES=$(RTL_FILES) $(UNIT_COUNTS) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	python3 flow/unit_counts.py $(@D)/synth.log $(@D)/units.v > $@
	@cat $@

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------
# Each stage reads the checkpoint of the one before and writes its own .odb
# and .def beside its log.
define layout_stage
	CHECKPOINT_IN=$(2) CHECKPOINT_OUT=$(basename $@) \
	    $(PNR) $(1) > $(basename $@).log 2>&1 || (tail -20 $(basename $@).log; exit 1)
endef

floorplan: $(BUILD)/1_floorplan.odb
pdn:       $(BUILD)/3_pdn.odb
place:     $(BUILD)/6_detail.odb

$(BUILD)/1_floorplan.sum: $(BUILD)/synth.v flow/floorplan.tcl $(FLOW_COMMON) $(VIEWS) FORCE
	$(input_sum)
$(BUILD)/1_floorplan.odb: $(BUILD)/1_floorplan.sum
	NETLIST=$(BUILD)/synth.v CHECKPOINT_OUT=$(basename $@) \
	    $(PNR) flow/floorplan.tcl > $(basename $@).log 2>&1 || (tail -20 $(basename $@).log; exit 1)

$(BUILD)/2_scan.sum: $(BUILD)/1_floorplan.odb flow/scan_insert.tcl $(FLOW_COMMON) FORCE
	$(input_sum)
$(BUILD)/2_scan.odb: $(BUILD)/2_scan.sum
	$(call layout_stage,flow/scan_insert.tcl,$(BUILD)/1_floorplan.odb)

$(BUILD)/3_pdn.sum: $(BUILD)/2_scan.odb flow/pdn.tcl $(FLOW_COMMON) FORCE
	$(input_sum)
$(BUILD)/3_pdn.odb: $(BUILD)/3_pdn.sum
	$(call layout_stage,flow/pdn.tcl,$(BUILD)/2_scan.odb)

$(BUILD)/4_global.sum: $(BUILD)/3_pdn.odb flow/place_global.tcl $(FLOW_COMMON) FORCE
	$(input_sum)
$(BUILD)/4_global.odb: $(BUILD)/4_global.sum
	$(call layout_stage,flow/place_global.tcl,$(BUILD)/3_pdn.odb)

$(BUILD)/4_spare.sum: $(BUILD)/4_global.odb flow/spares.tcl $(FLOW_COMMON) FORCE
	$(input_sum)
$(BUILD)/4_spare.odb: $(BUILD)/4_spare.sum
	$(call layout_stage,flow/spares.tcl,$(BUILD)/4_global.odb)

$(BUILD)/5_stitch.sum: $(BUILD)/4_spare.odb flow/scan_stitch.tcl $(FLOW_COMMON) FORCE
	$(input_sum)
$(BUILD)/5_stitch.odb: $(BUILD)/5_stitch.sum
	$(call layout_stage,flow/scan_stitch.tcl,$(BUILD)/4_spare.odb)

$(BUILD)/6_detail.sum: $(BUILD)/5_stitch.odb flow/place_detail.tcl $(FLOW_COMMON) FORCE
	$(input_sum)
$(BUILD)/6_detail.odb: $(BUILD)/6_detail.sum
	$(call layout_stage,flow/place_detail.tcl,$(BUILD)/5_stitch.odb)

# ------------------------------------------------------------------------------
# Clock tree, routing and final views
# ------------------------------------------------------------------------------
# From the clock tree on, every stage times the slow and the fast corner
# together, with both views of each SRAM.
FAST_VIEWS   := $(foreach macro,$(MACROS),$(BUILD)/views/$(macro)_fast_1p32V_m55C.lib)
BACKEND_ENV  := CORNERS="slow fast"
GDS_MERGE    := $(PYTHON_EXE) flow/gds.py
FINAL        := $(BUILD)/13_final

cts:    $(BUILD)/8_repair.odb
route:  $(BUILD)/10_droute.odb
final:  $(FINAL).odb
gds:    $(FINAL).gds

$(BUILD)/7_cts.sum: $(BUILD)/6_detail.odb flow/cts.tcl flow/trees.tcl $(FLOW_COMMON) $(VIEWS) $(FAST_VIEWS) FORCE
	$(input_sum)
$(BUILD)/7_cts.odb: $(BUILD)/7_cts.sum
	$(BACKEND_ENV) $(call layout_stage,flow/cts.tcl,$(BUILD)/6_detail.odb)

$(BUILD)/8_repair.sum: $(BUILD)/7_cts.odb flow/cts_repair.tcl flow/trees.tcl $(FLOW_COMMON) FORCE
	$(input_sum)
$(BUILD)/8_repair.odb: $(BUILD)/8_repair.sum
	$(BACKEND_ENV) $(call layout_stage,flow/cts_repair.tcl,$(BUILD)/7_cts.odb)

$(BUILD)/9_groute.sum: $(BUILD)/8_repair.odb flow/route_global.tcl $(FLOW_COMMON) FORCE
	$(input_sum)
$(BUILD)/9_groute.odb: $(BUILD)/9_groute.sum
	$(BACKEND_ENV) $(call layout_stage,flow/route_global.tcl,$(BUILD)/8_repair.odb)

$(BUILD)/10_droute.sum: $(BUILD)/9_groute.odb flow/route_detail.tcl $(FLOW_COMMON) FORCE
	$(input_sum)
$(BUILD)/10_droute.odb: $(BUILD)/10_droute.sum
	$(BACKEND_ENV) GUIDES=$(BUILD)/9_groute.guide $(call layout_stage,flow/route_detail.tcl,$(BUILD)/9_groute.odb)

$(BUILD)/11_eco.sum: $(BUILD)/10_droute.odb flow/eco.tcl flow/trees.tcl $(FLOW_COMMON) FORCE
	$(input_sum)
$(BUILD)/11_eco.odb: $(BUILD)/11_eco.sum
	$(BACKEND_ENV) $(call layout_stage,flow/eco.tcl,$(BUILD)/10_droute.odb)

$(BUILD)/12_fill.sum: $(BUILD)/11_eco.odb flow/fill.tcl $(FLOW_COMMON) FORCE
	$(input_sum)
$(BUILD)/12_fill.odb: $(BUILD)/12_fill.sum
	$(BACKEND_ENV) $(call layout_stage,flow/fill.tcl,$(BUILD)/11_eco.odb)

$(FINAL).sum: $(BUILD)/12_fill.odb flow/finish.tcl flow/trees.tcl flow/check_spares.tcl $(FLOW_COMMON) FORCE
	$(input_sum)
$(FINAL).odb: $(FINAL).sum
	$(BACKEND_ENV) $(call layout_stage,flow/finish.tcl,$(BUILD)/12_fill.odb)

$(FINAL).v $(FINAL).spef: $(FINAL).odb ;

# The GDS is streamed by the open layout viewer from the final DEF, with the
# kit's cell and SRAM layouts merged in.
$(FINAL).gds: $(FINAL).odb flow/gds.py
	GDS_DEF=$(FINAL).def GDS_OUT=$@ $(GDS_MERGE) > $(FINAL).gds.log 2>&1 || (tail -20 $(FINAL).gds.log; exit 1)

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
# The supply feed points follow the block's TopMetal1 stripes in the final
# DEF, under chip straps of the given pitch.
POWER_SOURCES := signoff/ipe_power_sources.toml
STRAP_PITCH   := 200

$(POWER_SOURCES): $(FINAL).odb flow/power_sources.py
	SOURCES_DEF=$(FINAL).def SOURCES_OUT=$@ STRAP_PITCH=$(STRAP_PITCH) python3 flow/power_sources.py

# The whole run builds the base from synthesis to GDS, release 1.2 by its
# change in metal on the base's routed database and the saturation revision
# by its ECO on release 1.2's, then runs every check of the sign-off command
# on the three, two at a time: the saturation revision's run starts when the
# base's ends, since three runs and the crossing proof side by side ran out
# of the machine's 48 GB twice. SIGNOFF_ARGS passes options such as --record.
SIGNOFF_JOBS ?= 5
SIGNOFF_ARGS ?=
METAL_SIGNOFF := signoff/ipe_metal.toml
ECO_SIGNOFF  := signoff/ipe_eco.toml

# The project's own checks on each final layout and netlist follow: clock
# insertion, skew and SRAM lead, the scan enable's timed paths in shift mode,
# pin order, the hand-off views and their check, the scan enable report's
# fault, the scan flush and the four-state reset run, each change's
# equivalence proof and the proof that must find a swapped gate, the mask
# report of release 1.2 and its fault, the kit's latch-up rules in tiles on
# the base's GDS (whose front-end layers release 1.2 keeps) and the
# saturation revision's, with their fault, each change's runs against the
# base and the pixel-table tests. Each is run even when an earlier one fails. The
# crossing proof runs beside all of them, and its mutant after it. Each
# revision's netlist from its patched RTL is a prerequisite, since the
# sign-off runs read it before the own checks would build it.
signoff: $(FINAL).gds $(POWER_SOURCES) $(METAL_FINAL).gds $(METAL_SOURCES)/design.json $(METAL_BUILD)/synth.v \
         $(ECO_FINAL).gds $(ECO_SOURCES)/design.json $(ECO_BUILD)/synth.v
	@status=0; \
	$(MAKE) formal > $(BUILD)/formal.log 2>&1 & formal=$$!; \
	signoff run $(SIGNOFF_FILE) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(BUILD)/signoff_base.log 2>&1 & base=$$!; \
	signoff run $(METAL_SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(BUILD)/signoff_metal.log 2>&1 & metal=$$!; \
	wait $$base || status=1; \
	signoff run $(ECO_SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(BUILD)/signoff_eco.log 2>&1 & eco=$$!; \
	wait $$metal || status=1; wait $$eco || status=1; \
	cat $(BUILD)/signoff_base.log $(BUILD)/signoff_metal.log $(BUILD)/signoff_eco.log; \
	for revision in base metal eco; do \
	    $(MAKE) clock-report REVISION=$$revision || status=1; \
	    $(MAKE) scan-enable-report REVISION=$$revision || status=1; \
	    $(MAKE) check-pins REVISION=$$revision || status=1; \
	    $(MAKE) views REVISION=$$revision && $(MAKE) check-views REVISION=$$revision || status=1; \
	done; \
	$(MAKE) scan-enable-report-fault || status=1; \
	$(MAKE) scan-flush SCAN_NETLIST=$(FINAL).v || status=1; \
	$(MAKE) metal-scan-flush || status=1; \
	$(MAKE) eco-scan-flush || status=1; \
	$(MAKE) xprop-netlist XPROP_NETLIST=$(FINAL).v || status=1; \
	$(MAKE) xprop-netlist XPROP_NETLIST=$(METAL_FINAL).v CHECKS=$(METAL_BUILD)/checks || status=1; \
	$(MAKE) xprop-netlist XPROP_NETLIST=$(ECO_FINAL).v CHECKS=$(ECO_BUILD)/checks || status=1; \
	$(MAKE) metal-equivalence || status=1; \
	$(MAKE) eco-equivalence || status=1; \
	$(MAKE) equivalence-negative REVISION=metal || status=1; \
	$(MAKE) equivalence-negative REVISION=eco || status=1; \
	$(MAKE) mask-report || status=1; \
	$(MAKE) mask-report-fault || status=1; \
	$(MAKE) drc-latchup || status=1; \
	$(MAKE) drc-latchup LATCHUP_GDS=$(ECO_FINAL).gds LATCHUP_DIR=$(ECO_BUILD)/latchup || status=1; \
	$(MAKE) drc-latchup-fault || status=1; \
	$(MAKE) metal-model || status=1; \
	$(MAKE) metal-bench-on-base || status=1; \
	$(MAKE) eco-bench-on-base || status=1; \
	$(MAKE) pixel-table || status=1; \
	$(MAKE) eco-pixel-table || status=1; \
	wait $$formal || status=1; \
	cat $(BUILD)/formal.log; \
	$(MAKE) formal-mutant || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
MODE_SDCS    := constraints/ipe_func.sdc constraints/ipe_shift.sdc
CHECK_DEF    ?= $(BUILD)/6_detail.def
CHECK_STAGE  ?= detail

# The layout is checked once for each mode's constraints.
$(BUILD)/%.def: $(BUILD)/%.odb ;
$(BUILD)/5_stitch.v: $(BUILD)/5_stitch.odb ;

check-floorplan: $(CHECK_DEF)
	@status=0; for sdc in $(MODE_SDCS); do \
	    log=$(BUILD)/check_floorplan.$$(basename $$sdc .sdc).log; \
	    CHECK_DEF=$(CHECK_DEF) CHECK_STAGE=$(CHECK_STAGE) SYNTH_NETLIST=$(BUILD)/synth.v SDC_FILE=$$sdc \
	        $(PNR) flow/check_floorplan.tcl > $$log 2>&1 || status=1; \
	    grep -E "^(FAIL|check_floorplan)" $$log; \
	    grep -qE "^check_floorplan" $$log || { tail -5 $$log; status=1; }; \
	done; exit $$status

ci-flow: $(BUILD)/5_stitch.odb
	$(MAKE) check-floorplan CHECK_DEF=$(BUILD)/5_stitch.def CHECK_STAGE=global

early: $(BUILD)/6_detail.odb
	signoff run $(SIGNOFF_FILE) --early $(BUILD)/6_detail.def

equivalence: $(EQ_NETLIST)
	$(equivalence)

clean:
	rm -rf $(BUILD)

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------
# The README's layout picture, written from the placed design by the open
# layout viewer, since the router draws none.
PICTURE_DEF ?= $(BUILD)/6_detail.def
PICTURE_PNG ?= doc/layout.png

picture: $(PICTURE_DEF)
	PICTURE_DEF=$(PICTURE_DEF) PICTURE_PNG=$(PICTURE_PNG) QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash flow/picture.tcl > $(BUILD)/picture.log 2>&1

# Spare groups in red and clock tree buffers in blue, after the tree
SPARES_DEF ?= $(BUILD)/8_repair.def
SPARES_PNG ?= doc/spares.png

picture-spares: $(SPARES_DEF)
	PICTURE_DEF=$(SPARES_DEF) PICTURE_PNG=$(SPARES_PNG) python3 flow/picture_spares.py

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------
# The README's test command. Each step stops the run on its first failure;
# the last line counts the steps.
# The goals are judged in make signoff, since the outline's goal needs the
# routed layout; the bench itself fails on a record that is not exactly
# 4,096 cycles after its event.
CI_STEPS := ci-bench gate-bench ci-model ci-unit xprop ci-flow ci-equivalence ci-early scan-flush formal formal-mutant
SIGNOFF_CI := lock,design,bench,mutants,coverage
.PHONY: $(CI_STEPS) eco-gate-bench formal formal-mutant

ci: $(CI_STEPS)
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

ci-bench:
	signoff run $(SIGNOFF_FILE) --only $(SIGNOFF_CI) -j $(NUM_THREADS) --out $(BUILD)/signoff_ci

# Clock gate bench, outside sign-off since its checkers reach inside the
# design
gate-bench:
	TOP=ipe_tb_gates BUILD_DIR=$(BUILD)/gate_bench JOBS=$(NUM_THREADS) bash tb/run.sh

eco-gate-bench: $(ECO_SOURCES)/design.json
	TOP=ipe_tb_gates DESIGN=$(ECO_SOURCES)/design.json BUILD_DIR=$(ECO_BUILD)/gate_bench JOBS=$(NUM_THREADS) bash tb/run.sh

ci-model:
	python3 tests/model/test_model.py

ci-unit:
	for unit in tests/unit/*/run.sh; do bash $$unit || exit 1; done

formal:
	bash tests/formal/run.sh

formal-mutant:
	bash tests/formal/mutant.sh

ci-equivalence: ci-flow
	$(MAKE) equivalence EQ_NETLIST=$(BUILD)/5_stitch.v

ci-early: ci-flow
	signoff run $(SIGNOFF_FILE) --early $(BUILD)/5_stitch.def --out $(BUILD)/signoff_early
