# ==============================================================================
# negative.mk : equivalence proofs that must find a swapped gate
# ==============================================================================

# The include must not change the Makefile's default goal.
negative_default_goal := $(.DEFAULT_GOAL)

.PHONY: equivalence-negative equivalence-negative-control

# ------------------------------------------------------------------------------
# Revision
# ------------------------------------------------------------------------------
# REVISION (base, eco or metal) picks the final netlist and the sources
# that it is proved against. The base entries are taken as the file is read,
# since the targets below set RTL_FILES themselves.
NEGATIVE_LIBERTY       := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

NEGATIVE_NETLIST_base  := $(BUILD)/13_final.v
NEGATIVE_FILES_base    := $(RTL_FILES)
NEGATIVE_VIEWS_base    := $(VIEWS)
NEGATIVE_HINTS_base    := $(BUILD)/stages
NEGATIVE_BUILD_base    := $(BUILD)

NEGATIVE_NETLIST_eco    = $(ECO_FINAL).v
NEGATIVE_FILES_eco      = $(ECO_RTL_FILES)
NEGATIVE_VIEWS_eco      = $(ECO_VIEWS)
NEGATIVE_HINTS_eco      = $(ECO_BUILD)/stages
NEGATIVE_BUILD_eco      = $(ECO_BUILD)
NEGATIVE_RECORD_eco     = $(ECO_BUILD)/1_delta.base

NEGATIVE_NETLIST_metal  = $(METAL_FINAL).v
NEGATIVE_FILES_metal    = $(METAL_RTL_FILES)
NEGATIVE_VIEWS_metal    = $(METAL_VIEWS)
NEGATIVE_HINTS_metal    = $(METAL_BUILD)/stages
NEGATIVE_BUILD_metal    = $(METAL_BUILD)

NEGATIVE_NETLIST       ?= $(NEGATIVE_NETLIST_$(REVISION))
NEGATIVE_FILES         ?= $(NEGATIVE_FILES_$(REVISION))
NEGATIVE_DIR           ?= $(NEGATIVE_BUILD_$(REVISION))/negative

# ------------------------------------------------------------------------------
# Gate rule
# ------------------------------------------------------------------------------
# The gate is the NAND2 or NOR2 nearest to the output NEGATIVE_REACH, or to
# the registers whose names start with it, within NEGATIVE_DEPTH cells. The
# AHB read data is the default, since a read in the first cycles after reset
# shows a change there. NEGATIVE_ADDED=yes keeps to the cells that the
# saturation revision adds to the base layout, and without NEGATIVE_REACH
# takes the first of them by name. SWAP_GATE=no leaves the copy as it is.
NEGATIVE_REACH         ?= hrdata
NEGATIVE_DEPTH         ?= 8
NEGATIVE_ADDED         ?= no
SWAP_GATE              ?= yes
NEGATIVE_WALL_S        ?= 2100

NEGATIVE_SWAP = python3 flow/eco_swap_gate.py --liberty $(NEGATIVE_LIBERTY) \
    $(if $(NEGATIVE_REACH),--reach $(NEGATIVE_REACH) --depth $(NEGATIVE_DEPTH)) \
    $(if $(filter yes,$(NEGATIVE_ADDED)),--added $(NEGATIVE_RECORD_$(REVISION))) \
    $(if $(filter no,$(SWAP_GATE)),--keep)

# ------------------------------------------------------------------------------
# Jobs
# ------------------------------------------------------------------------------
# Both jobs read the inputs as they are and never rebuild them, so a stale
# netlist or source copy fails the control instead of starting a layout run.
NEGATIVE_GOALS := equivalence-negative equivalence-negative-control

$(NEGATIVE_GOALS): private RTL_FILES   = $(NEGATIVE_FILES)
$(NEGATIVE_GOALS): private RTL_SOURCES = $(shell sed -e 's|//.*||' -e 's|#.*||' -e '/^ *+/d' -e '/^ *$$/d' $(NEGATIVE_FILES) 2>/dev/null)
$(NEGATIVE_GOALS): private EQ_LIBS     = $(NEGATIVE_LIBERTY) $(NEGATIVE_VIEWS_$(REVISION))
$(NEGATIVE_GOALS): private EQ_HINTS    = $(NEGATIVE_HINTS_$(REVISION))
$(NEGATIVE_GOALS): private EQ_WALL_S   = $(NEGATIVE_WALL_S)

# The unchanged netlist must pass first, or a verdict on the copy would not
# be down to the swapped gate alone.
equivalence-negative-control: private EQ_NETLIST = $(NEGATIVE_NETLIST)
equivalence-negative-control: private EQ_DIR     = $(NEGATIVE_DIR)/control
equivalence-negative-control:
	@for input in $(EQ_NETLIST) $(RTL_FILES) $(EQ_LIBS) $(EQ_HINTS); do \
	    test -e $$input || { echo "equivalence-negative: $$input is missing ($(REVISION) revision)"; exit 1; }; \
	done
	$(equivalence)

equivalence-negative: private EQ_NETLIST = $(NEGATIVE_DIR)/netlist.v
equivalence-negative: private EQ_DIR     = $(NEGATIVE_DIR)/swapped
equivalence-negative: equivalence-negative-control
	$(NEGATIVE_SWAP) $(NEGATIVE_NETLIST) $(EQ_NETLIST) > $(NEGATIVE_DIR)/swap.txt; \
	    status=$$?; cat $(NEGATIVE_DIR)/swap.txt; exit $$status
	$(equivalence_negative)

.DEFAULT_GOAL := $(negative_default_goal)
