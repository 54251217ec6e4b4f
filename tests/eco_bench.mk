# ==============================================================================
# eco_bench.mk : saturation revision's runs on the base and patched RTL
# ==============================================================================

# The include must not change the Makefile's default goal.
eco_bench_default_goal := $(.DEFAULT_GOAL)

include tools/bench_sim.mk

ECO_BENCH_DIR   ?= build/verif/eco_bench_on_base
ECO_BENCH_RTL   ?= rtl
ECO_BENCH_RUNS  ?=
PIXEL_TABLE_DIR ?= build/verif/pixel_table

.PHONY: eco-bench-on-base eco-pixel-table pixel-table

# ------------------------------------------------------------------------------
# Bench copy and source lists
# ------------------------------------------------------------------------------
# Arguments: folder, RTL folder, runs. Only eco/bench.patch is applied to the
# copy of the bench, and the model's pixel tables follow the revision's rule.
define eco_bench_copy
	rm -rf $(1)
	mkdir -p $(1)/src
	cp -r tb design.json $(1)/src/
	patch -s -p1 -d $(1)/src < eco/bench.patch
	python3 tests/eco_bench_sources.py $(1) $(2) --runs '$(3)'
	python3 tests/unit/sweep/model_tables.py --saturation $(1)/tables > /dev/null
endef

# ------------------------------------------------------------------------------
# Saturation runs on the base RTL
# ------------------------------------------------------------------------------
# The runs that the bench patch adds, and the pixel-table test under the
# rule, are simulated on the unpatched RTL. Each must fail through record
# or pixel-table mismatches alone, since a run that passes here does not
# test the rule. ECO_BENCH_RUNS (plusargs joined by ';') replaces the
# patch's runs.
eco-bench-on-base:
	$(call eco_bench_copy,$(ECO_BENCH_DIR),$(ECO_BENCH_RTL),$(ECO_BENCH_RUNS))
	@test -s $(ECO_BENCH_DIR)/runs.txt || { echo "eco-bench-on-base: FAIL, no saturation run"; exit 1; }
	@status=0; \
	while read -r args; do \
	    name=$$(echo "$$args" | sed 's/ +period_ns=.*//; s/^+//; s/ +/,/g'); \
	    $(call bench_sim,ipe_tb,$(ECO_BENCH_DIR)/bench.f,$$args,$(ECO_BENCH_DIR)/$$name.log); \
	    bash tests/eco_bench_judge.sh bench $(ECO_BENCH_DIR)/$$name.log || status=1; \
	done < $(ECO_BENCH_DIR)/runs.txt; \
	$(call bench_sim,tb_pixel_table,$(ECO_BENCH_DIR)/table.f,+model_list=$(ECO_BENCH_DIR)/tables/cases.txt,$(ECO_BENCH_DIR)/pixel_table.log); \
	bash tests/eco_bench_judge.sh table $(ECO_BENCH_DIR)/pixel_table.log || status=1; \
	if [ $$status -eq 0 ]; then echo "eco-bench-on-base: pass"; else echo "eco-bench-on-base: FAIL"; fi; \
	exit $$status

# ------------------------------------------------------------------------------
# Pixel table
# ------------------------------------------------------------------------------
# The table has no port, so whole events run through the top level and its
# writes are compared with the model's tables. The revision's test runs on
# the patched copy with the rule, the base test on the checkout without it.
define pixel_table_check
	@$(call bench_sim,tb_pixel_table,$(1)/table.f,+model_list=$(1)/tables/cases.txt,$(1)/pixel_table.log); \
	grep -E '^FAIL|^[0-9]+ passed' $(1)/pixel_table.log; \
	if tail -1 $(1)/pixel_table.log | grep -qx 'exit status 0' \
	    && grep -qE '^[0-9]+ passed, 0 failed$$' $(1)/pixel_table.log; then \
	    echo "$(2): pass"; \
	else \
	    echo "$(2): FAIL, see $(1)/pixel_table.log"; exit 1; \
	fi
endef

eco-pixel-table: $(ECO_SOURCES)/design.json
	$(call eco_bench_copy,$(PIXEL_TABLE_DIR)/eco,$(ECO_SOURCES)/rtl,)
	$(call pixel_table_check,$(PIXEL_TABLE_DIR)/eco,eco-pixel-table)

pixel-table:
	rm -rf $(PIXEL_TABLE_DIR)/base
	mkdir -p $(PIXEL_TABLE_DIR)/base/src
	cp -r tb design.json $(PIXEL_TABLE_DIR)/base/src/
	python3 tests/eco_bench_sources.py $(PIXEL_TABLE_DIR)/base rtl
	python3 tests/unit/sweep/model_tables.py $(PIXEL_TABLE_DIR)/base/tables > /dev/null
	$(call pixel_table_check,$(PIXEL_TABLE_DIR)/base,pixel-table)

.DEFAULT_GOAL := $(eco_bench_default_goal)
