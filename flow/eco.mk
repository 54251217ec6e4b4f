# ==============================================================================
# eco.mk : saturation revision, sources and layout
# ==============================================================================

# The include must not change the Makefile's default goal.
eco_default_goal := $(.DEFAULT_GOAL)

ECO_BUILD    ?= build/eco
ECO_SOURCES  := $(ECO_BUILD)/src
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))

.PHONY: eco-sources

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------
# The revision's RTL, bench and design description are a copy of the base
# with every patch of eco/ applied in name order. The checkout is never
# patched, so make still rebuilds the base revision from it.
eco-sources: $(ECO_SOURCES)/design.json

$(ECO_BUILD)/sources.sum: $(RTL_SOURCES) design.json $(wildcard tb/*) $(ECO_PATCHES) flow/eco_sources.py FORCE
	$(input_sum)

$(ECO_SOURCES)/design.json: $(ECO_BUILD)/sources.sum
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb design.json $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SOURCES) < $$patch || exit 1; done
	python3 flow/eco_sources.py $(ECO_SOURCES)

.DEFAULT_GOAL := $(eco_default_goal)
