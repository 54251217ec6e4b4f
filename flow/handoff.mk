# ==============================================================================
# handoff.mk : hand-off views, clock report and pin check
# ==============================================================================

# The include must not change the Makefile's default goal.
handoff_default_goal := $(.DEFAULT_GOAL)

# ------------------------------------------------------------------------------
# Revision
# ------------------------------------------------------------------------------
# The base revision is the routed database of the main flow (release 1.1),
# release 1.2 that of its change in metal, and the saturation revision that
# of its ECO. REVISION=metal or REVISION=eco selects one of the others for
# every target below.
REVISION          ?= base
ECO_BUILD         ?= build/eco
METAL_BUILD       ?= build/metal
HANDOFF           ?= build/handoff
HANDOFF_DB_base   := $(BUILD)/13_final
HANDOFF_DB_metal  := $(METAL_BUILD)/final
HANDOFF_DB_eco    := $(ECO_BUILD)/5_final
HANDOFF_DB        := $(HANDOFF_DB_$(REVISION))
ifeq ($(HANDOFF_DB),)
$(error REVISION must be base, metal or eco, not '$(REVISION)')
endif

HANDOFF_OUT       := $(HANDOFF)/$(REVISION)
HANDOFF_LOGS      := $(HANDOFF_OUT)/logs
HANDOFF_SDC       := $(HANDOFF_OUT)/sdc
HANDOFF_MACROS    := $(HANDOFF)/macros
PIN_ORDER         := views/pin_order

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------
# Each timing model is written with the parasitics of its own RC corner. The
# kit's extraction rules are nominal only, so the minimum and maximum corners
# scale every capacitance by the 12% spread of the kit's other rule sets, as
# the sign-off does.
VIEW_CORNERS      := slow typ fast
VIEW_MODES        := func shift
RC_CORNERS        := max nom min
RC_CORNER_slow    := max
RC_CORNER_typ     := nom
RC_CORNER_fast    := min
CAP_SCALE_max     := 1.12
CAP_SCALE_nom     := 1
CAP_SCALE_min     := 0.88

MACRO_CORNERS     := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C
HANDOFF_MACRO_VIEWS := $(foreach corner,$(MACRO_CORNERS),$(foreach macro,$(MACROS),$(HANDOFF_MACROS)/$(macro)_$(corner).lib))
CLOCK_MACRO_VIEWS := $(filter-out %_typ_1p20V_25C.lib,$(HANDOFF_MACRO_VIEWS))

VIEW_SPEFS        := $(foreach rc,$(RC_CORNERS),$(HANDOFF_OUT)/$(TOP)_$(rc).spef)
VIEW_FILES        := $(TOP).gds $(TOP).lef \
                     $(foreach corner,$(VIEW_CORNERS),$(TOP)_$(corner).lib) \
                     $(TOP).v $(TOP).pg.v \
                     $(foreach rc,$(RC_CORNERS),$(TOP)_$(rc).spef) \
                     $(foreach mode,$(VIEW_MODES),$(TOP)_$(mode).sdc) \
                     $(TOP).pin_order

.PHONY: views views-eco check-views check-views-eco views-metal check-views-metal clock-report check-pins scan-enable-report scan-enable-report-fault

# ------------------------------------------------------------------------------
# SRAM views
# ------------------------------------------------------------------------------
# The same read-data limit correction as the flow's own copies, kept here so
# that no view is written into a layout build folder.
$(HANDOFF_MACROS)/%.lib: $(PLATFORM_DIR)/lib/%.lib
	@mkdir -p $(@D)
	sed -e 's/max_capacitance *: *"6.4e-14"/max_capacitance : 0.064/' $< > $@

# ------------------------------------------------------------------------------
# Clock report
# ------------------------------------------------------------------------------
# One session a corner, on the final database and its parasitics. Both
# corners are always run, and the target fails if either misses.
clock-report: $(HANDOFF_DB).odb $(HANDOFF_DB).spef $(CLOCK_MACRO_VIEWS) flow/report_clocks.tcl
	@mkdir -p $(HANDOFF_OUT)/clocks
	@status=0; for corner in slow fast; do \
	    log=$(HANDOFF_OUT)/clocks/$$corner.log; \
	    VIEW_DIR=$(HANDOFF_MACROS) CORNERS=$$corner CHECKPOINT_IN=$(HANDOFF_DB).odb CLOCK_SPEF=$(HANDOFF_DB).spef \
	        SDC_FILE=constraints/$(TOP)_func.sdc $(PNR) flow/report_clocks.tcl > $$log 2>&1 || status=1; \
	    sed -n '/^clock report/,$$p' $$log; \
	    grep -q '^report_clocks: .* PASS$$' $$log || status=1; \
	    grep -q '^report_clocks: ' $$log || tail -5 $$log; \
	done; exit $$status

# ------------------------------------------------------------------------------
# Scan enable report
# ------------------------------------------------------------------------------
# The shift mode's timed paths from scan_en to every scan flip-flop, clock
# gate and SRAM enable that it reaches, one session a corner on the final
# database with the parasitics of the corner's hand-off SPEF. Both corners
# are always run, and the target fails if either finds a pin without a timed
# path. The fault runs the report with the functional constraints, which
# hold scan_en at 0, and passes only if the report then fails on untimed
# pins.
SCAN_ENABLE_SDC ?= constraints/$(TOP)_shift.sdc

scan-enable-report: $(HANDOFF_DB).odb $(VIEW_SPEFS) $(CLOCK_MACRO_VIEWS) flow/report_scan_enable.tcl
	@mkdir -p $(HANDOFF_OUT)/scan_enable
	@status=0; for corner in slow fast; do \
	    rc=$(RC_CORNER_slow); [ $$corner = fast ] && rc=$(RC_CORNER_fast); \
	    log=$(HANDOFF_OUT)/scan_enable/$$corner.$$(basename $(SCAN_ENABLE_SDC) .sdc).log; \
	    VIEW_DIR=$(HANDOFF_MACROS) CORNERS=$$corner CHECKPOINT_IN=$(HANDOFF_DB).odb \
	        SCAN_ENABLE_SPEF=$(HANDOFF_OUT)/$(TOP)_$$rc.spef \
	        SDC_FILE=$(SCAN_ENABLE_SDC) $(PNR) flow/report_scan_enable.tcl > $$log 2>&1 || status=1; \
	    sed -n '/^scan enable report/,/^report_checks/p' $$log | sed '$$d'; \
	    grep '^report_scan_enable: ' $$log || { tail -5 $$log; status=1; }; \
	    grep -q '^report_scan_enable: .* PASS' $$log || status=1; \
	done; exit $$status

scan-enable-report-fault:
	@if $(MAKE) --no-print-directory scan-enable-report SCAN_ENABLE_SDC=constraints/$(TOP)_func.sdc; then \
	    echo "scan-enable-report-fault: FAIL, the report passed with scan_en held at 0"; exit 1; \
	fi; \
	for corner in slow fast; do \
	    grep -q '^report_scan_enable: .* FAIL, [0-9]* pins without a timed path' \
	        $(HANDOFF_OUT)/scan_enable/$$corner.$(TOP)_func.log || \
	        { echo "scan-enable-report-fault: FAIL, no untimed-pin verdict at the $$corner corner"; exit 1; }; \
	done; \
	echo "scan-enable-report-fault: PASS, the report fails with scan_en held at 0"

# ------------------------------------------------------------------------------
# Pin edges and order
# ------------------------------------------------------------------------------
check-pins: $(HANDOFF_DB).def flow/check_pins.tcl
	PINS_DEF=$< PINS_OUT=$(HANDOFF_OUT)/pin_order PINS_REFERENCE=$(PIN_ORDER) tclsh flow/check_pins.tcl

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# Every view is redone when the content of the revision's database changes.
# check-views fails when the database changed after its views were written.
HANDOFF_SUM := $(HANDOFF_OUT)/database.sum

$(HANDOFF_SUM): $(addprefix $(HANDOFF_DB).,odb def v pg.v gds) FORCE
	$(input_sum)

define check_views
	@status=0; \
	if [ ! -f $(HANDOFF_SUM) ]; then echo "check-views: FAIL, no views of the $(REVISION) revision were written"; status=1; \
	elif ! sha256sum --quiet -c $(HANDOFF_SUM); then echo "check-views: FAIL, the $(REVISION) database changed after its views were written"; status=1; fi; \
	VIEWS_DIR=$(HANDOFF_OUT) VIEWS="$(VIEW_FILES)" RC_SCALES="$(foreach rc,$(RC_CORNERS),$(rc) $(CAP_SCALE_$(rc)))" \
	    tclsh flow/check_views.tcl || status=1; \
	tclsh flow/check_sdc.tcl $(foreach mode,$(VIEW_MODES),$(HANDOFF_OUT)/$(TOP)_$(mode).sdc) || status=1; \
	exit $$status
endef

views: $(addprefix $(HANDOFF_OUT)/,$(VIEW_FILES))
	$(check_views)

check-views:
	$(check_views)

views-eco check-views-eco:
	$(MAKE) $(@:-eco=) REVISION=eco

views-metal check-views-metal:
	$(MAKE) $(@:-metal=) REVISION=metal

# Arguments: script, view kind, constraints, corners with their parasitics
define write_view
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	@start=$$(date +%s); \
	VIEW_KIND=$(2) VIEW_SDC=$(3) VIEW_SPEFS="$(4)" VIEW_OUT=$@ VIEW_DB=$(HANDOFF_DB).odb VIEW_MACROS=$(HANDOFF_MACROS) \
	    $(PNR) $(1) > $(HANDOFF_LOGS)/$(@F).log 2>&1 || { tail -20 $(HANDOFF_LOGS)/$(@F).log; exit 1; }; \
	echo "$(@F): $$(( $$(date +%s) - start )) s, log $(HANDOFF_LOGS)/$(@F).log"
	@test -s $@ || { echo "$@ was not written"; exit 1; }
endef

# Layout and netlists are copies of the final stage's
$(HANDOFF_OUT)/$(TOP).gds $(HANDOFF_OUT)/$(TOP).v $(HANDOFF_OUT)/$(TOP).pg.v: $(HANDOFF_OUT)/$(TOP).%: $(HANDOFF_SUM)
	@mkdir -p $(@D)
	cp $(HANDOFF_DB).$* $@

$(HANDOFF_OUT)/$(TOP).lef: $(HANDOFF_SUM) flow/write_views.tcl
	$(call write_view,flow/write_views.tcl,lef,,)

# Parasitics, extracted afresh from the final database
$(HANDOFF_OUT)/$(TOP)_nom.spef: $(HANDOFF_SUM) flow/write_spef.tcl
	$(call write_view,flow/write_spef.tcl,spef,,)

$(HANDOFF_OUT)/$(TOP)_max.spef $(HANDOFF_OUT)/$(TOP)_min.spef: $(HANDOFF_OUT)/$(TOP)_%.spef: $(HANDOFF_OUT)/$(TOP)_nom.spef flow/scale_spef.py
	python3 flow/scale_spef.py $< $@ $(CAP_SCALE_$*)

# The timing models are written from a copy of the functional constraints
# without the driving cell, which would otherwise be counted into every arc
# and again by the chip's own driver.
$(HANDOFF_SDC)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	sed '/^ *set_driving_cell /d' $< > $@

VIEW_INPUTS := $(HANDOFF_SUM) $(HANDOFF_MACRO_VIEWS) $(VIEW_SPEFS) flow/write_views.tcl

$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_OUT)/$(TOP)_$(corner).lib): $(HANDOFF_OUT)/$(TOP)_%.lib: \
        $(VIEW_INPUTS) $(HANDOFF_SDC)/$(TOP)_func.sdc $(HANDOFF_SDC)/$(TOP)_common.sdc
	$(call write_view,flow/write_views.tcl,liberty,$(HANDOFF_SDC)/$(TOP)_func.sdc,$* $(HANDOFF_OUT)/$(TOP)_$(RC_CORNER_$*).spef)

# Each mode's constraints, read with all three corners loaded and written out
# flat. The writer names the slow library in every driving cell, which a
# session of another corner lacks, so the library is taken off again.
$(foreach mode,$(VIEW_MODES),$(HANDOFF_OUT)/$(TOP)_$(mode).sdc): $(HANDOFF_OUT)/$(TOP)_%.sdc: \
        $(VIEW_INPUTS) constraints/$(TOP)_%.sdc constraints/$(TOP)_common.sdc flow/check_sdc.tcl
	$(call write_view,flow/write_views.tcl,sdc,constraints/$(TOP)_$*.sdc,$(foreach corner,$(VIEW_CORNERS),$(corner) $(HANDOFF_OUT)/$(TOP)_$(RC_CORNER_$(corner)).spef))
	mv $@ $(HANDOFF_SDC)/$(TOP)_$*.written.sdc
	{ echo "# $(@F) : $* mode of the $(REVISION) revision, written by make views from $(HANDOFF_DB).odb"; \
	  sed 's/^set_driving_cell -library [^ ]* /set_driving_cell /' $(HANDOFF_SDC)/$(TOP)_$*.written.sdc; } > $@
	@if grep -q '^set_driving_cell .*-library' $@; then echo "$@: a driving cell still names its library"; exit 1; fi
	tclsh flow/check_sdc.tcl $@

# The pin order of every edge, in the layout and as committed
$(HANDOFF_OUT)/$(TOP).pin_order: $(HANDOFF_SUM) flow/check_pins.tcl $(wildcard $(PIN_ORDER)/*.txt)
	PINS_DEF=$(HANDOFF_DB).def PINS_OUT=$(HANDOFF_OUT)/pin_order PINS_REFERENCE=$(PIN_ORDER) tclsh flow/check_pins.tcl
	cat $(foreach edge,west east north south,$(HANDOFF_OUT)/pin_order/$(edge).txt) > $@

.DEFAULT_GOAL := $(handoff_default_goal)
