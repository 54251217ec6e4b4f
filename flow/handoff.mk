# ==============================================================================
# handoff.mk : hand-off views, clock report and pin check
# ==============================================================================

# The include must not change the Makefile's default goal.
handoff_default_goal := $(.DEFAULT_GOAL)

HANDOFF        ?= build/handoff
HANDOFF_DB     := $(BUILD)/13_final
HANDOFF_VIEWS  := $(HANDOFF)/views
HANDOFF_LOGS   := $(HANDOFF)/logs
VIEW_CORNERS   := slow typ fast
VIEW_MODES     := func shift
PIN_ORDER      := views/pin_order

MACRO_CORNERS  := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C
MACRO_VIEWS    := $(foreach corner,$(MACRO_CORNERS),$(foreach macro,$(MACROS),$(VIEW_DIR)/$(macro)_$(corner).lib))

.PHONY: views clock-report check-pins

# ------------------------------------------------------------------------------
# Clock report
# ------------------------------------------------------------------------------
# One session a corner, on the final database and its parasitics. Both
# corners are always run, and the target fails if either misses.
clock-report: $(HANDOFF_DB).odb $(HANDOFF_DB).spef $(MACRO_VIEWS) flow/report_clocks.tcl
	@mkdir -p $(HANDOFF)/clocks
	@status=0; for corner in slow fast; do \
	    log=$(HANDOFF)/clocks/$$corner.log; \
	    CORNERS=$$corner CHECKPOINT_IN=$(HANDOFF_DB).odb CLOCK_SPEF=$(HANDOFF_DB).spef \
	        SDC_FILE=constraints/$(TOP)_func.sdc $(PNR) flow/report_clocks.tcl > $$log 2>&1 || status=1; \
	    sed -n '/^clock report/,$$p' $$log; \
	    grep -q '^report_clocks: .* PASS$$' $$log || status=1; \
	    grep -q '^report_clocks: ' $$log || tail -5 $$log; \
	done; exit $$status

# ------------------------------------------------------------------------------
# Pin edges and order
# ------------------------------------------------------------------------------
check-pins: $(HANDOFF_DB).def flow/check_pins.tcl
	PINS_DEF=$< PINS_OUT=$(HANDOFF)/pin_order PINS_REFERENCE=$(PIN_ORDER) tclsh flow/check_pins.tcl

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
views: $(HANDOFF_VIEWS)/$(TOP).gds \
       $(HANDOFF_VIEWS)/$(TOP).lef \
       $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_VIEWS)/$(TOP)_$(corner).lib) \
       $(HANDOFF_VIEWS)/$(TOP).v \
       $(HANDOFF_VIEWS)/$(TOP).pg.v \
       $(HANDOFF_VIEWS)/$(TOP).spef \
       $(foreach mode,$(VIEW_MODES),$(HANDOFF_VIEWS)/$(TOP)_$(mode).sdc)
	@ls -l $^

# Layout, netlists and parasitics are copies of the final stage's
$(HANDOFF_VIEWS)/$(TOP).gds: $(HANDOFF_DB).gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_VIEWS)/$(TOP).v $(HANDOFF_VIEWS)/$(TOP).pg.v $(HANDOFF_VIEWS)/$(TOP).spef: $(HANDOFF_VIEWS)/$(TOP).%: $(HANDOFF_DB).odb
	@mkdir -p $(@D)
	cp $(HANDOFF_DB).$* $@

# The timing models are written from a copy of the constraints without the
# driving cell, which would otherwise be counted into every arc and again by
# the chip's own driver.
VIEW_SDC := $(HANDOFF)/sdc/$(TOP)_func.sdc

$(HANDOFF)/sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	sed '/^ *set_driving_cell /d' $< > $@

define write_view
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	VIEW_KIND=$(1) VIEW_CORNER=$(2) VIEW_SDC=$(3) VIEW_OUT=$@ \
	VIEW_DB=$(HANDOFF_DB).odb VIEW_SPEF=$(HANDOFF_DB).spef \
	    $(PNR) flow/write_views.tcl > $(HANDOFF_LOGS)/$(notdir $@).log 2>&1 || (tail -20 $(HANDOFF_LOGS)/$(notdir $@).log; exit 1)
	@test -s $@ || (echo "$@ was not written"; exit 1)
endef

VIEW_INPUTS := $(HANDOFF_DB).odb $(HANDOFF_DB).spef $(MACRO_VIEWS) flow/write_views.tcl

$(HANDOFF_VIEWS)/$(TOP)_slow.lib $(HANDOFF_VIEWS)/$(TOP)_typ.lib $(HANDOFF_VIEWS)/$(TOP)_fast.lib: \
        $(HANDOFF_VIEWS)/$(TOP)_%.lib: $(VIEW_INPUTS) $(HANDOFF)/sdc/$(TOP)_func.sdc $(HANDOFF)/sdc/$(TOP)_common.sdc
	$(call write_view,liberty,$*,$(VIEW_SDC))

$(HANDOFF_VIEWS)/$(TOP).lef: $(VIEW_INPUTS) constraints/$(TOP)_func.sdc
	$(call write_view,lef,slow,constraints/$(TOP)_func.sdc)

# Each mode's constraints as the sign-off reads them, written out with the
# port budgets resolved against this layout's clock tree
$(HANDOFF_VIEWS)/$(TOP)_func.sdc $(HANDOFF_VIEWS)/$(TOP)_shift.sdc: \
        $(HANDOFF_VIEWS)/$(TOP)_%.sdc: $(VIEW_INPUTS) constraints/$(TOP)_%.sdc constraints/$(TOP)_common.sdc
	$(call write_view,sdc,slow,constraints/$(TOP)_$*.sdc)

.DEFAULT_GOAL := $(handoff_default_goal)
