# ==============================================================================
# metal.mk : small-image revision in metal on the base layers
# ==============================================================================

# The include must not change the Makefile's default goal.
metal_default_goal := $(.DEFAULT_GOAL)

METAL_BUILD    ?= build/metal
METAL_SOURCES  := $(METAL_BUILD)/src
METAL_PATCHES  := $(sort $(wildcard eco/small/*.patch))

.PHONY: metal metal-sources metal-synth metal-delta metal-layout metal-gds metal-equivalence metal-scan-flush

metal: metal-gds metal-equivalence metal-scan-flush

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------
# A copy of the base with the patches of eco/small applied in name order.
# The bench's cases are written in the copy from its patched model.
metal-sources: $(METAL_SOURCES)/design.json

$(METAL_BUILD)/sources.sum: $(RTL_SOURCES) design.json $(wildcard tb/* model/*.py) $(METAL_PATCHES) flow/eco_sources.py FORCE
	$(input_sum)

$(METAL_SOURCES)/design.json: $(METAL_BUILD)/sources.sum
	rm -rf $(METAL_SOURCES)
	mkdir -p $(METAL_SOURCES)
	cp -r rtl tb model design.json $(METAL_SOURCES)/
	for patch in $(METAL_PATCHES); do patch -s -p1 -d $(METAL_SOURCES) < $$patch || exit 1; done
	python3 $(METAL_SOURCES)/model/gen_cases.py > $(METAL_BUILD)/cases.log
	python3 $(METAL_SOURCES)/tb/gen_bench_cases.py >> $(METAL_BUILD)/cases.log
	python3 flow/eco_sources.py $(METAL_SOURCES)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# The patched RTL is synthesized with the base script and settings. Its
# netlist is the reference of the proofs; the layout keeps the base cells.
METAL_RTL_FILES := $(METAL_SOURCES)/rtl/files.f
METAL_VIEWS     := $(foreach macro,$(MACROS),$(BUILD)/views/$(macro)_slow_1p08V_125C.lib)
METAL_FAST      := $(foreach macro,$(MACROS),$(BUILD)/views/$(macro)_fast_1p32V_m55C.lib)

metal-synth: $(METAL_BUILD)/synth.v

$(METAL_BUILD)/synth.sum: $(METAL_SOURCES)/design.json tools/synth.tcl $(wildcard constraints/*.sdc) $(METAL_VIEWS) FORCE
	@sha256sum $(filter-out FORCE,$^) $(METAL_RTL_FILES) $$(sed -e 's|//.*||' -e '/^ *$$/d' $(METAL_RTL_FILES)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(METAL_BUILD)/synth.v: $(METAL_BUILD)/synth.sum
	rm -rf $(METAL_BUILD)/stages $(METAL_BUILD)/hints
	SYNTH_DIR=$(METAL_BUILD) RTL_FILES=$(METAL_RTL_FILES) \
	    $(SYNTH) > $(METAL_BUILD)/synth.log 2>&1 || (tail -20 $(METAL_BUILD)/synth.log; exit 1)
	@$(SYNTH_SUMMARY) $(METAL_BUILD)/synth.log || true

# ------------------------------------------------------------------------------
# Delta on spare cells
# ------------------------------------------------------------------------------
# The logic that the change adds is synthesized alone from the logic cells
# of the spare mix (flow/settings.tcl), so that every cell finds a spare.
METAL_DELTA  := $(METAL_BUILD)/delta
SMALL_RTL    := eco/small/ipe_small_delta.sv
SMALL_HOOKS  := eco/small/ipe_small_hooks.txt
SPARE_CELLS  := sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_and2_1 sg13g2_or2_1 sg13g2_xor2_1 \
                sg13g2_inv_1 sg13g2_mux2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_buf_2

metal-delta: $(METAL_DELTA)/synth.v

$(METAL_DELTA)/synth.sum: $(SMALL_RTL) tools/spare_synth.tcl FORCE
	$(input_sum)

$(METAL_DELTA)/synth.v: $(METAL_DELTA)/synth.sum
	TOP=ipe_small_delta SYNTH_DIR=$(METAL_DELTA) DELTA_RTL=$(SMALL_RTL) SPARE_CELLS="$(SPARE_CELLS)" \
	    $(SPARE_SYNTH) > $(METAL_DELTA)/synth.log 2>&1 || (tail -20 $(METAL_DELTA)/synth.log; exit 1)

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------
# The change starts from the base's routed database. No cell is added,
# moved or resized: the delta's cells are spares, joined in metal.
METAL_BASE   := $(BUILD)/13_final
METAL_ENV    = CORNERS="slow fast" BASE_RECORD=$(METAL_BUILD)/1_spares.base \
               METAL_LONG_LAYERS="$(METAL_LONG_LAYERS)" METAL_LONG_UM=$(METAL_LONG_UM)

# Layers of the long nets. Empty, as release 1.2 is built: every touched net
# stays on Metal2 to Metal4, below the grid's layers. Run metal-m5-1 took
# METAL_LONG_LAYERS=Metal4-Metal5 in a build folder of its own
# (METAL_BUILD=build/metal_m5), which left the load limit broken
# (runs/metal_change_1_2.rst, section 4). The setting is an input of the
# stages' sums.
METAL_LONG_LAYERS ?=
METAL_LONG_UM     ?= 150
METAL_LAYERS_FILE := $(METAL_BUILD)/long_layers.txt

$(METAL_LAYERS_FILE): FORCE
	@mkdir -p $(@D)
	@echo "long nets: layers '$(METAL_LONG_LAYERS)', pins spanning over $(METAL_LONG_UM) um" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
METAL_COMMON := $(FLOW_COMMON) flow/eco_report.tcl $(METAL_VIEWS) $(METAL_FAST)
METAL_FINAL  := $(METAL_BUILD)/final

metal-layout: $(METAL_FINAL).odb
metal-gds:    $(METAL_FINAL).gds

# Spares joined by the delta and global route of the touched nets
$(METAL_BUILD)/1_spares.sum: $(METAL_BASE).odb $(METAL_DELTA)/synth.v $(SMALL_HOOKS) flow/metal_eco.tcl $(METAL_LAYERS_FILE) $(METAL_COMMON) FORCE
	$(input_sum)
$(METAL_BUILD)/1_spares.odb: $(METAL_BUILD)/1_spares.sum
	$(METAL_ENV) DELTA_NETLIST=$(METAL_DELTA)/synth.v HOOKS=$(SMALL_HOOKS) \
	    $(call layout_stage,flow/metal_eco.tcl,$(METAL_BASE).odb)

# Detailed route of the touched nets, the others held
$(METAL_BUILD)/2_route.sum: $(METAL_BUILD)/1_spares.odb flow/metal_route.tcl $(METAL_LAYERS_FILE) $(METAL_COMMON) FORCE
	$(input_sum)
$(METAL_BUILD)/2_route.odb: $(METAL_BUILD)/2_route.sum
	$(METAL_ENV) GUIDES=$(METAL_BUILD)/1_spares.guide TOUCHED_NETS=$(METAL_BUILD)/1_spares.nets \
	    RELEASED_NETS=$(METAL_BUILD)/1_spares.released LONG_NETS=$(METAL_BUILD)/1_spares.long \
	    $(call layout_stage,flow/metal_route.tcl,$(METAL_BUILD)/1_spares.odb)

# Final views
$(METAL_FINAL).sum: $(METAL_BUILD)/2_route.odb flow/change_finish.tcl flow/trees.tcl flow/check_spares.tcl $(METAL_COMMON) FORCE
	$(input_sum)
$(METAL_FINAL).odb: $(METAL_FINAL).sum
	$(METAL_ENV) SPARES_USED=$(METAL_BUILD)/1_spares.spares \
	    $(call layout_stage,flow/change_finish.tcl,$(METAL_BUILD)/2_route.odb)

$(METAL_FINAL).def $(METAL_FINAL).v $(METAL_FINAL).spef: $(METAL_FINAL).odb ;

$(METAL_FINAL).gds: $(METAL_FINAL).odb flow/gds.py
	GDS_DEF=$(METAL_FINAL).def GDS_OUT=$@ $(PYTHON_EXE) flow/gds.py > $(METAL_FINAL).gds.log 2>&1 || (tail -20 $(METAL_FINAL).gds.log; exit 1)

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
# The final netlist is proved equal to the patched RTL with the base's job,
# from the change's own sources and synthesis stages.
metal-equivalence: private BUILD       = $(METAL_BUILD)
metal-equivalence: private RTL_FILES   = $(METAL_RTL_FILES)
metal-equivalence: private RTL_SOURCES = $(shell sed -e 's|//.*||' -e '/^ *$$/d' $(METAL_RTL_FILES))
metal-equivalence: private EQ_NETLIST  = $(METAL_FINAL).v
metal-equivalence: private EQ_DIR      = $(METAL_BUILD)/equivalence
metal-equivalence: $(METAL_FINAL).v $(METAL_BUILD)/synth.v
	$(equivalence)

# Scan flush through every chain of the changed netlist, whose used spares
# keep their chain places
metal-scan-flush: $(METAL_FINAL).v
	$(MAKE) scan-flush SCAN_NETLIST=$(METAL_FINAL).v CHECKS=$(METAL_BUILD)/checks

.DEFAULT_GOAL := $(metal_default_goal)
