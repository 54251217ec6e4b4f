# ==============================================================================
# mask.mk : changed mask layers between two GDS streams
# ==============================================================================

# The include must not change the Makefile's default goal.
mask_default_goal := $(.DEFAULT_GOAL)

MASK_PYTHON  ?= $(or $(PYTHON_EXE),/opt/eda/bin/python3)
MASK_OLD     ?= build/ipe/13_final.gds
MASK_NEW     ?= build/metal/final.gds
MASK_HELD    ?= Metal5 TopMetal1 Via4 TopVia1
MASK_OUT     ?= build/metal/masks.txt
MASK_DIR     ?= build/mask
MASK_REPORT  := $(MASK_PYTHON) flow/mask_report.py

.PHONY: mask-report mask-report-fault mask-report-tests

# ------------------------------------------------------------------------------
# Release report
# ------------------------------------------------------------------------------
# Fails on a changed front-end or held layer and on any input it cannot read.
mask-report:
	$(MASK_REPORT) $(MASK_OLD) $(MASK_NEW) --held '$(MASK_HELD)' --report $(MASK_OUT)

# ------------------------------------------------------------------------------
# Fault check
# ------------------------------------------------------------------------------
# One standard cell of MASK_OLD is moved by a site. The report must fail on
# the copy with a front-end layer in its table. Its error status (2) is a
# fault of this check, not the expected failure.
mask-report-fault:
	@mkdir -p $(MASK_DIR)
	$(MASK_PYTHON) tests/mask/move_cell.py $(MASK_OLD) $(MASK_DIR)/fault_moved.gds
	@status=0; \
	$(MASK_REPORT) $(MASK_OLD) $(MASK_DIR)/fault_moved.gds --held '$(MASK_HELD)' \
	    --report $(MASK_DIR)/fault_moved.txt > $(MASK_DIR)/fault_moved.log 2>&1 || status=$$?; \
	echo "mask-report-fault: report exit status $$status"; \
	grep -E '^MASK REPORT|^Layer |front-end' $(MASK_DIR)/fault_moved.log; \
	if [ $$status -eq 1 ] && grep -Eq '^[^ ]+ +[0-9]+/[0-9]+ +front-end ' $(MASK_DIR)/fault_moved.txt; then \
	    echo "mask-report-fault: PASS, the moved cell failed the report on front-end layers"; \
	else \
	    echo "mask-report-fault: FAIL, the report did not fail on a front-end layer"; exit 1; \
	fi

# ------------------------------------------------------------------------------
# Report tests
# ------------------------------------------------------------------------------
mask-report-tests:
	MASK_PYTHON='$(MASK_PYTHON)' MASK_DIR=$(MASK_DIR) tests/mask/run_tests.sh

.DEFAULT_GOAL := $(mask_default_goal)
