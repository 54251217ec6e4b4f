# ==============================================================================
# latchup.mk : the kit's latch-up rules LU.c and LU.c1 in deep mode
# ==============================================================================
# Sign-off runs the kit's extra rules with the latch-up group flat on one
# core, which has not ended on the 1.1 GDS within six hours (runs/
# drc_extra.rst). This own check runs the same two rules, the kit's text
# unchanged, in KLayout's flat mode in tiles on several threads: a run-time
# deck is cut from the kit's maximal deck by tests/drc/latchup_deck.py,
# outside the repository. The tile border (15 um) is more than twice the
# rules' reach of 6 um. It stands in for the sign-off group while that
# stays open, and is no sign-off.

# The include must not change the Makefile's default goal.
latchup_default_goal := $(.DEFAULT_GOAL)

LATCHUP_PYTHON  ?= $(or $(PYTHON_EXE),/opt/eda/bin/python3)
LATCHUP_KIT     ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc
LATCHUP_GDS     ?= build/ipe/13_final.gds
LATCHUP_DIR     ?= build/latchup
LATCHUP_THREADS ?= 6
LATCHUP_TILE    ?= 300
LATCHUP_BORDER  ?= 15
LATCHUP_DECK    := $(LATCHUP_DIR)/latchup.drc

.PHONY: drc-latchup drc-latchup-fault

$(LATCHUP_DECK): tests/drc/latchup_deck.py FORCE
	@mkdir -p $(@D)
	@test -f '$(LATCHUP_KIT)' || { echo "drc-latchup: FAIL, no kit deck at '$(LATCHUP_KIT)'"; exit 1; }
	python3 tests/drc/latchup_deck.py $(LATCHUP_KIT) $@

# Arguments: GDS, name of the run, tile size in um. The deck writes its
# marker database only to an absolute path.
define latchup_run
	@start=$$(date +%s); \
	klayout -b -r $(abspath $(LATCHUP_DECK)) -rd input=$(abspath $(1)) -rd topcell=$(TOP) \
	    -rd report=$(abspath $(LATCHUP_DIR)/$(2).lyrdb) \
	    -rd run_mode=flat -rd tile_um=$(3) -rd border_um=$(LATCHUP_BORDER) -rd threads=$(LATCHUP_THREADS) \
	    -rd log=$(abspath $(LATCHUP_DIR)/$(2).log) \
	    > $(LATCHUP_DIR)/$(2).out 2>&1; \
	echo "drc-latchup: $(2) run exit status $$?, $$(( $$(date +%s) - start )) s"
endef

# ------------------------------------------------------------------------------
# The layout
# ------------------------------------------------------------------------------
# The kit's SRAM macros are taken as right, as sign-off takes them, and are
# left out of the copy that the rules read.
drc-latchup: $(LATCHUP_DECK)
	@test -s $(LATCHUP_GDS) || { echo "drc-latchup: FAIL, no GDS at $(LATCHUP_GDS)"; exit 1; }
	$(LATCHUP_PYTHON) tests/drc/strip_macros.py $(LATCHUP_GDS) $(LATCHUP_DIR)/layout.gds $(TOP) $(MACROS)
	$(call latchup_run,$(LATCHUP_DIR)/layout.gds,layout,$(LATCHUP_TILE))
	python3 tests/drc/latchup_judge.py $(LATCHUP_DIR)/layout.lyrdb $(LATCHUP_DIR)/layout.out

# ------------------------------------------------------------------------------
# Fault check
# ------------------------------------------------------------------------------
# A PMOS whose source abuts an N+ tie of 17 um without a contact must fail
# LU.c, and LU.c1 must stay clean: once in the layout's tiles, and once in
# tiles of 5 um, whose borders cut the tie, so that a marker is not lost at
# a tile's edge.
drc-latchup-fault: $(LATCHUP_DECK)
	$(LATCHUP_PYTHON) tests/drc/latchup_fault.py $(LATCHUP_DIR)/fault.gds $(TOP)
	$(call latchup_run,$(LATCHUP_DIR)/fault.gds,fault,$(LATCHUP_TILE))
	$(call latchup_run,$(LATCHUP_DIR)/fault.gds,fault_cut,5)
	@status=0; for run in fault fault_cut; do \
	    result=0; \
	    python3 tests/drc/latchup_judge.py $(LATCHUP_DIR)/$$run.lyrdb $(LATCHUP_DIR)/$$run.out \
	        > $(LATCHUP_DIR)/$$run.judge 2>&1 || result=$$?; \
	    echo "$$run: $$(cat $(LATCHUP_DIR)/$$run.judge)"; \
	    if [ $$result -ne 1 ] || ! grep -Eq '^LATCHUP FAIL: [0-9]+ markers \(LU\.c [1-9][0-9]*, LU\.c1 0\)' $(LATCHUP_DIR)/$$run.judge; then \
	        status=1; \
	    fi; \
	done; \
	if [ $$status -eq 0 ]; then \
	    echo "drc-latchup-fault: PASS, the long tie failed LU.c in both tilings"; \
	else \
	    echo "drc-latchup-fault: FAIL, the long tie did not fail LU.c alone in both tilings"; exit 1; \
	fi

.DEFAULT_GOAL := $(latchup_default_goal)
