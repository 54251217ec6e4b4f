# ==============================================================================
# eco.mk : saturation revision, sources and layout
# ==============================================================================

# The include must not change the Makefile's default goal.
eco_default_goal := $(.DEFAULT_GOAL)

ECO_BUILD    ?= build/eco
ECO_SOURCES  := $(ECO_BUILD)/src
ECO_PATCHES  := $(sort $(wildcard eco/small/*.patch)) $(sort $(wildcard eco/*.patch))

# The revision starts from release 1.2 of the base, the small-image change
# in metal on the base's routed database.
ECO_BASE     := $(METAL_FINAL)

.PHONY: eco eco-sources eco-synth eco-delta eco-layout eco-gds eco-equivalence eco-scan-flush

eco: eco-gds eco-equivalence eco-scan-flush

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------
# The revision's RTL, bench and design description are a copy of the base
# with the small-image patches of eco/small applied first, as release 1.2
# carries them, and then the saturation patches of eco/, each in name
# order. The checkout is never patched, so make still rebuilds the base
# revision from it. The bench's cases are written in the copy from its
# patched model.
eco-sources: $(ECO_SOURCES)/design.json

$(ECO_BUILD)/sources.sum: $(RTL_SOURCES) design.json $(wildcard tb/* model/*.py) $(ECO_PATCHES) flow/eco_sources.py FORCE
	$(input_sum)

$(ECO_SOURCES)/design.json: $(ECO_BUILD)/sources.sum
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb model design.json $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SOURCES) < $$patch || exit 1; done
	python3 $(ECO_SOURCES)/model/gen_cases.py > $(ECO_BUILD)/cases.log
	python3 $(ECO_SOURCES)/tb/gen_bench_cases.py --saturation >> $(ECO_BUILD)/cases.log
	python3 flow/eco_sources.py $(ECO_SOURCES)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# The patched RTL is synthesized with the base script and settings, into its
# own stages and hints folders.
ECO_RTL_FILES := $(ECO_SOURCES)/rtl/files.f
ECO_VIEWS     := $(foreach macro,$(MACROS),$(ECO_BUILD)/views/$(macro)_slow_1p08V_125C.lib)
ECO_FAST      := $(foreach macro,$(MACROS),$(ECO_BUILD)/views/$(macro)_fast_1p32V_m55C.lib)

# Same run-time copy of the SRAM views as the base revision's
$(ECO_BUILD)/views/%.lib: $(PLATFORM_DIR)/lib/%.lib
	@mkdir -p $(@D)
	sed -e 's/max_capacitance *: *"6.4e-14"/max_capacitance : 0.064/' $< > $@

eco-synth: $(ECO_BUILD)/synth.v

# The copied sources are hashed by the content of the file list, as their
# names are known only once the copy is made.
$(ECO_BUILD)/synth.sum: $(ECO_SOURCES)/design.json tools/synth.tcl $(SDC_SOURCES) $(ECO_VIEWS) FORCE
	@sha256sum $(filter-out FORCE,$^) $(ECO_RTL_FILES) $$(sed -e 's|//.*||' -e '/^ *$$/d' $(ECO_RTL_FILES)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.sum
	rm -rf $(ECO_BUILD)/stages $(ECO_BUILD)/hints
	VIEW_DIR=$(ECO_BUILD)/views SYNTH_DIR=$(ECO_BUILD) RTL_FILES=$(ECO_RTL_FILES) \
	    $(SYNTH) > $(ECO_BUILD)/synth.log 2>&1 || (tail -20 $(ECO_BUILD)/synth.log; exit 1)
	@$(SYNTH_SUMMARY) $(ECO_BUILD)/synth.log || true

# ------------------------------------------------------------------------------
# Delta
# ------------------------------------------------------------------------------
# The logic that the revision adds to the base layout is synthesized alone
# with the same script. Its ports meet the base by the hook table.
ECO_DELTA    := $(ECO_BUILD)/delta
DELTA_RTL    := eco/ipe_saturation_delta.sv
DELTA_SDC    := eco/ipe_saturation_delta.sdc
DELTA_HOOKS  := eco/ipe_saturation_hooks.txt

eco-delta: $(ECO_DELTA)/synth.v

$(ECO_DELTA)/synth.sum: $(DELTA_RTL) $(DELTA_SDC) tools/synth.tcl $(ECO_VIEWS) FORCE
	$(input_sum)

$(ECO_DELTA)/synth.v: $(ECO_DELTA)/synth.sum
	rm -rf $(ECO_DELTA)/stages $(ECO_DELTA)/hints
	echo $(DELTA_RTL) > $(ECO_DELTA)/files.f
	TOP=ipe_saturation_delta SDC_FILE=$(DELTA_SDC) VIEW_DIR=$(ECO_BUILD)/views SYNTH_DIR=$(ECO_DELTA) \
	    RTL_FILES=$(ECO_DELTA)/files.f $(SYNTH) > $(ECO_DELTA)/synth.log 2>&1 || (tail -20 $(ECO_DELTA)/synth.log; exit 1)
	@$(SYNTH_SUMMARY) $(ECO_DELTA)/synth.log || true

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------
# Each stage reads the checkpoint before it, the first one the base's routed
# database. Every stage times the slow and the fast corner together.
ECO_ENV      = CORNERS="slow fast" VIEW_DIR=$(ECO_BUILD)/views BASE_RECORD=$(ECO_BUILD)/1_delta.base
ECO_COMMON   := $(FLOW_COMMON) flow/eco_report.tcl $(ECO_VIEWS) $(ECO_FAST)
ECO_FINAL    := $(ECO_BUILD)/5_final

eco-layout: $(ECO_FINAL).odb
eco-gds:    $(ECO_FINAL).gds

# Netlist edit, placement of the new cells and global route. The spares
# that release 1.2 used move beside the pins of their nets.
$(ECO_BUILD)/1_delta.sum: $(ECO_BASE).odb $(ECO_DELTA)/synth.v $(ECO_BUILD)/synth.v $(DELTA_HOOKS) flow/eco_delta.tcl $(METAL_BUILD)/1_spares.spares $(ECO_COMMON) FORCE
	$(input_sum)
$(ECO_BUILD)/1_delta.odb: $(ECO_BUILD)/1_delta.sum
	$(ECO_ENV) DELTA_NETLIST=$(ECO_DELTA)/synth.v HOOKS=$(DELTA_HOOKS) ECO_NETLIST=$(ECO_BUILD)/synth.v \
	    MOVED_SPARES=$(METAL_BUILD)/1_spares.spares \
	    $(call layout_stage,flow/eco_delta.tcl,$(ECO_BASE).odb)

# Detailed route of the touched nets and antenna check
$(ECO_BUILD)/2_route.sum: $(ECO_BUILD)/1_delta.odb flow/eco_route.tcl $(ECO_COMMON) FORCE
	$(input_sum)
$(ECO_BUILD)/2_route.odb: $(ECO_BUILD)/2_route.sum
	$(ECO_ENV) GUIDES=$(ECO_BUILD)/1_delta.guide $(call layout_stage,flow/eco_route.tcl,$(ECO_BUILD)/1_delta.odb)

# Repair of what the delta broke
$(ECO_BUILD)/3_repair.sum: $(ECO_BUILD)/2_route.odb flow/eco_repair.tcl $(ECO_BUILD)/base_change.nets $(ECO_COMMON) FORCE
	$(input_sum)
$(ECO_BUILD)/3_repair.odb: $(ECO_BUILD)/3_repair.sum
	$(ECO_ENV) DELTA_NETS=$(ECO_BUILD)/1_delta.nets BASE_CHANGE_NETS=$(ECO_BUILD)/base_change.nets \
	    $(call layout_stage,flow/eco_repair.tcl,$(ECO_BUILD)/2_route.odb)

# Nets that release 1.2 routed anew
$(ECO_BUILD)/base_change.nets: $(METAL_BUILD)/1_spares.nets $(METAL_BUILD)/1_spares.released
	cat $^ > $@

# Base fillers back and new ones
$(ECO_BUILD)/4_fill.sum: $(ECO_BUILD)/3_repair.odb flow/eco_fill.tcl $(ECO_COMMON) FORCE
	$(input_sum)
$(ECO_BUILD)/4_fill.odb: $(ECO_BUILD)/4_fill.sum
	$(ECO_ENV) FILLERS=$(ECO_BUILD)/1_delta.fillers $(call layout_stage,flow/eco_fill.tcl,$(ECO_BUILD)/3_repair.odb)

# Final views, with the script of a change on the base layers
$(ECO_FINAL).sum: $(ECO_BUILD)/4_fill.odb flow/change_finish.tcl flow/trees.tcl flow/check_spares.tcl $(METAL_BUILD)/1_spares.spares $(ECO_COMMON) FORCE
	$(input_sum)
$(ECO_FINAL).odb: $(ECO_FINAL).sum
	$(ECO_ENV) SPARES_USED=$(METAL_BUILD)/1_spares.spares $(call layout_stage,flow/change_finish.tcl,$(ECO_BUILD)/4_fill.odb)

$(ECO_FINAL).def $(ECO_FINAL).v $(ECO_FINAL).pg.v $(ECO_FINAL).spef: $(ECO_FINAL).odb ;

$(ECO_FINAL).gds: $(ECO_FINAL).odb flow/gds.py
	GDS_DEF=$(ECO_FINAL).def GDS_OUT=$@ $(GDS_MERGE) > $(ECO_FINAL).gds.log 2>&1 || (tail -20 $(ECO_FINAL).gds.log; exit 1)

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
# The final netlist is proved equal to the patched RTL with the base's job,
# from the revision's own sources, stages and views. The variables are
# private, so the base rules behind the prerequisites keep their own.
eco-equivalence: private BUILD       = $(ECO_BUILD)
eco-equivalence: private RTL_FILES   = $(ECO_RTL_FILES)
eco-equivalence: private RTL_SOURCES = $(shell sed -e 's|//.*||' -e '/^ *$$/d' $(ECO_RTL_FILES))
eco-equivalence: private EQ_NETLIST  = $(ECO_FINAL).v
eco-equivalence: private EQ_DIR      = $(ECO_BUILD)/equivalence
eco-equivalence: private EQ_LIBS     = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ECO_VIEWS)
eco-equivalence: $(ECO_FINAL).v $(ECO_BUILD)/synth.v
	$(equivalence)

# Scan flush through every chain of the revision's netlist
eco-scan-flush: $(ECO_FINAL).v
	$(MAKE) scan-flush SCAN_NETLIST=$(ECO_FINAL).v CHECKS=$(ECO_BUILD)/checks

.DEFAULT_GOAL := $(eco_default_goal)
