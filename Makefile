# ==========================================================================
# Makefile
# Build, test and sign-off targets of mau
# ==========================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
SIGNOFF ?= signoff
CONFIG  := signoff/mau.toml
THREADS ?= 8

.PHONY: all cases model-test bench mutants check-cases synth floorplan pdn place \
        early check-floorplan ci signoff signoff-eco own-checks handoff clean

all: place

# --------------------------------------------------------------------------
# Reference model and bench data
# --------------------------------------------------------------------------

cases:
	$(PYTHON) model/mau_model.py --write tests/cases

model-test:
	$(PYTHON) model/mau_model.py --self-test

check-cases:
	rm -rf build/cases && mkdir -p build/cases
	$(PYTHON) model/mau_model.py --write build/cases
	diff -r tests/cases build/cases --exclude='array_*' --exclude='bank_gate_*'

# --------------------------------------------------------------------------
# Function
# --------------------------------------------------------------------------

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants

# --------------------------------------------------------------------------
# Flow stages
# --------------------------------------------------------------------------

include flow/flow.mk
-include flow/backend.mk
include eco/eco.mk

early: place
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_RESULTS)/3_place.odb

# --------------------------------------------------------------------------
# Project checks
# --------------------------------------------------------------------------

include scripts/checks.mk

check-floorplan: place
	openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl

# --------------------------------------------------------------------------
# Sign-off of the final layout
# --------------------------------------------------------------------------

FINAL_DB := $(FLOW_RESULTS)/6_final.odb

# Every own check runs, and the target fails if any of them failed.
own-checks: final
	failed=0; \
	$(MAKE) --no-print-directory scan-sim SCAN_DB=$(FINAL_DB) || failed=1; \
	$(MAKE) --no-print-directory reset-xprop || failed=1; \
	$(MAKE) --no-print-directory bank-gate || failed=1; \
	$(MAKE) --no-print-directory macro-window || failed=1; \
	$(MAKE) --no-print-directory slvt-share SLVT_DB=$(FINAL_DB) || failed=1; \
	$(MAKE) --no-print-directory utilization || failed=1; \
	$(MAKE) --no-print-directory check-clocks || failed=1; \
	exit $$failed

# The hand-off views come first, because sign-off compares the committed
# ones with them, and their outline, pins and macros must equal release 1.0.
# The drop by layer reads the sign-off run's instance power and drop.
signoff: final
	status=0; \
	$(MAKE) --no-print-directory handoff || status=1; \
	$(MAKE) --no-print-directory check-release || status=1; \
	$(SIGNOFF) run $(CONFIG) -D flow=$(FLOW_BUILD) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory ir-layers IR_DB=$(FINAL_DB) || status=1; \
	$(MAKE) --no-print-directory signoff-eco || status=1; \
	exit $$status

# The late change is made on the frozen final layout, and signed off with
# the same own checks on its own final layout.
ECO_FINAL_DB := $(ECO_RESULTS)/6_final.odb

signoff-eco:
	$(MAKE) --no-print-directory eco-rtl
	$(MAKE) --no-print-directory eco-final ECO_START=$(FINAL_DB)
	status=0; \
	$(MAKE) --no-print-directory handoff HANDOFF_DESIGN=mau_eco HANDOFF_DB=$(ECO_FINAL_DB) \
	  HANDOFF_DIR=$(ECO_FLOW)/handoff/mau_eco || status=1; \
	$(MAKE) --no-print-directory check-release RELEASE_DESIGN=mau_eco \
	  RELEASE_BUILT=$(ECO_FLOW)/handoff/mau_eco || status=1; \
	$(SIGNOFF) run signoff/mau_eco.toml -D eco=$(ECO_FLOW) -D frozen=$(FLOW_BUILD) || status=1; \
	$(MAKE) --no-print-directory scan-sim SCAN_DB=$(ECO_FINAL_DB) || status=1; \
	$(MAKE) --no-print-directory reset-xprop XPROP_RTL=$(ECO_BUILD)/rtl || status=1; \
	$(MAKE) --no-print-directory slvt-share SLVT_DB=$(ECO_FINAL_DB) || status=1; \
	$(MAKE) --no-print-directory check-clocks CLOCK_DB=$(ECO_FINAL_DB) \
	  CLOCK_REPORT=$(ECO_REPORTS)/6_final_clock.rpt || status=1; \
	$(MAKE) --no-print-directory ir-layers IR_DB=$(ECO_FINAL_DB) IR_SIGNOFF=build/signoff/mau_eco \
	  IR_OUT=build/ir_layers_eco || status=1; \
	exit $$status

# --------------------------------------------------------------------------
# Hand-off views
# --------------------------------------------------------------------------

include flow/handoff.mk

# --------------------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------------------

ci:
	bash .ci/run

clean:
	rm -rf build/*
