# ==============================================================================
# metal_bench.mk : small-image model and runs on release 1.1
# ==============================================================================

# The include must not change the Makefile's default goal.
metal_bench_default_goal := $(.DEFAULT_GOAL)

include tools/bench_sim.mk

METAL_BENCH_DIR     ?= build/verif/metal_bench_on_base
METAL_MODEL_DIR     ?= build/verif/metal_model
METAL_BENCH_RTL     ?= rtl
METAL_BENCH_NETLIST ?= $(BUILD)/13_final.v
METAL_BENCH_RUNS    ?= +test=images
METAL_BENCH_PATCHES := $(filter-out eco/small/rtl.patch,$(sort $(wildcard eco/small/*.patch)))

.PHONY: metal-bench-on-base metal-model

# ------------------------------------------------------------------------------
# Bench copy
# ------------------------------------------------------------------------------
# Argument: folder. The bench and model patches of eco/small, without the
# RTL patch, are applied to a copy, whose cases are written from the
# patched model.
define metal_bench_copy
	rm -rf $(1)
	mkdir -p $(1)/src
	cp -r tb model design.json $(1)/src/
	for patch in $(METAL_BENCH_PATCHES); do patch -s -p1 -d $(1)/src < $$patch || exit 1; done
	python3 $(1)/src/model/gen_cases.py > $(1)/cases.log
	python3 $(1)/src/tb/gen_bench_cases.py >> $(1)/cases.log
endef

# ------------------------------------------------------------------------------
# Model
# ------------------------------------------------------------------------------
# The patched model must give the records of release 1.1 with bit 42 set
# by the rule alone, over the images of the flag runs.
metal-model:
	$(call metal_bench_copy,$(METAL_MODEL_DIR))
	python3 tests/metal_model_check.py $(METAL_MODEL_DIR)/src

# ------------------------------------------------------------------------------
# Small-image runs on release 1.1
# ------------------------------------------------------------------------------
# The runs (plusargs joined by ';') of the patched bench are simulated on
# the release 1.1 RTL and on its routed netlist, whose cells run from the
# kit models without timing. Each must fail through word 0 bit 42 alone,
# since a run that passes here does not test the flag.
metal-bench-on-base:
	@test -s $(METAL_BENCH_NETLIST) || { echo "metal-bench-on-base: FAIL, no netlist $(METAL_BENCH_NETLIST)"; exit 1; }
	$(call metal_bench_copy,$(METAL_BENCH_DIR))
	python3 tests/eco_bench_sources.py $(METAL_BENCH_DIR) $(METAL_BENCH_RTL) --runs '$(METAL_BENCH_RUNS)'
	{ echo $(METAL_BENCH_NETLIST); grep '/src/tb/' $(METAL_BENCH_DIR)/bench.f; } > $(METAL_BENCH_DIR)/netlist.f
	@test -s $(METAL_BENCH_DIR)/runs.txt || { echo "metal-bench-on-base: FAIL, no run"; exit 1; }
	@status=0; \
	while read -r args; do \
	    name=$$(echo "$$args" | sed 's/ +period_ns=.*//; s/^+//; s/ +/,/g'); \
	    $(call bench_sim,ipe_tb,$(METAL_BENCH_DIR)/bench.f,$$args,$(METAL_BENCH_DIR)/rtl.$$name.log); \
	    bash tests/metal_bench_judge.sh $(METAL_BENCH_DIR)/rtl.$$name.log || status=1; \
	    $(call bench_sim,ipe_tb,$(METAL_BENCH_DIR)/netlist.f,-nospecify $$args,$(METAL_BENCH_DIR)/netlist.$$name.log); \
	    bash tests/metal_bench_judge.sh $(METAL_BENCH_DIR)/netlist.$$name.log || status=1; \
	done < $(METAL_BENCH_DIR)/runs.txt; \
	if [ $$status -eq 0 ]; then echo "metal-bench-on-base: pass"; else echo "metal-bench-on-base: FAIL"; fi; \
	exit $$status

.DEFAULT_GOAL := $(metal_bench_default_goal)
