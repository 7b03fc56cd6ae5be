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
        early check-floorplan ci signoff signoff-mau signoff-late signoff-metal own-checks handoff clean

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
include metal_eco/metal_eco.mk
include exit_eco/exit_eco.mk
include port_eco/port_eco.mk

early: place
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_RESULTS)/3_place.odb

# --------------------------------------------------------------------------
# Project checks
# --------------------------------------------------------------------------

include scripts/checks.mk
include tests/testmode/testmode.mk
include tests/ports/ports.mk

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

# Release 1.5 is signed off on its two layouts, with the release bars. Its
# starts are release 1.4's layouts, built first from release 1.1's through
# release 1.3's: mau by make final, make metal-final and make exit-final,
# and the late change by make eco-final on mau's final database, make
# metal-final and make exit-final. Once mau's change is routed, its checks
# run beside the late change's layouts, so that only one detailed route
# (about 24 GB) runs at a time.
signoff: final
	$(MAKE) --no-print-directory metal-synth metal-final METAL_DESIGN=mau
	$(MAKE) --no-print-directory -j2 -k signoff-mau signoff-late SIGNOFF_FLAGS=--release

# Each branch runs its own steps one at a time: the patch steps of a copy
# share one staging folder. mau's checks run beside the late change's route
# and take one job, and the late change's run beside its sign-off run.
signoff-mau:
	$(MAKE) -j1 --no-print-directory exit-synth exit-final EXIT_DESIGN=mau
	$(MAKE) -j1 --no-print-directory signoff-port PORT_DESIGN=mau EXIT_JOBS=1

signoff-late:
	$(MAKE) -j1 --no-print-directory eco-rtl
	$(MAKE) -j1 --no-print-directory eco-final ECO_START=$(FINAL_DB)
	$(MAKE) -j1 --no-print-directory metal-synth metal-final METAL_DESIGN=mau_eco
	$(MAKE) -j1 --no-print-directory exit-synth exit-final EXIT_DESIGN=mau_eco
	$(MAKE) -j1 --no-print-directory signoff-port PORT_DESIGN=mau_eco EXIT_JOBS=5

# One configuration of release 1.4: its layout and views, the sign-off run,
# the checks of the metal change on the new layout against release 1.3's,
# the exit timing, the scan map, and the test-mode bench's exit cases, which
# must fail on release 1.3's RTL and final layout. signoff-port runs the
# same checks on release 1.5's layout against release 1.4's.
EXIT_JOBS    ?= 4
EXIT_FAILS   ?= testmode-exit-fails
EXIT_HANDOFF  = $(EXIT_FLOW)/handoff/$(EXIT_DESIGN)
EXIT_MASKS   := V0,M1,V1,M2,V2,M3,V3,M4,V4,M5,V5,M6,V6,M7

.PHONY: signoff-exit signoff-exit-checks exit-signoff-run exit-scan-map

signoff-exit:
	$(MAKE) --no-print-directory exit-synth
	$(MAKE) --no-print-directory exit-final
	$(MAKE) --no-print-directory signoff-exit-checks

# The checks alone, on the layout and RTL that the EXIT_ variables name
signoff-exit-checks:
	status=0; \
	$(MAKE) --no-print-directory handoff HANDOFF_DESIGN=$(EXIT_DESIGN) HANDOFF_DB=$(EXIT_RESULTS)/6_final.odb \
	  HANDOFF_DIR=$(EXIT_HANDOFF) || status=1; \
	$(MAKE) --no-print-directory check-release RELEASE_DESIGN=$(EXIT_DESIGN) RELEASE_BUILT=$(EXIT_HANDOFF) \
	  RELEASE_DB=$(EXIT_RESULTS)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory -j$(EXIT_JOBS) -k exit-signoff-run exit-scan-map exit-timing $(EXIT_FAILS) \
	  $(addprefix exit-check-,$(filter-out ir,$(EXIT_CHECKS))) || status=1; \
	$(MAKE) --no-print-directory exit-check-ir || status=1; \
	exit $$status

exit-signoff-run:
	$(SIGNOFF) run signoff/$(EXIT_DESIGN).toml $(SIGNOFF_FLAGS)

exit-scan-map:
	$(MAKE) --no-print-directory scan-map SCAN_MAP_DB=$(EXIT_RESULTS)/6_final.odb \
	  SCAN_MAP_OUT=build/checks/scan_map_$(EXIT_DESIGN)

# One configuration of the metal change of release 1.3: its layout, its
# hand-off views and every own check on its layout and RTL. Its sign-off
# run is made from release 1.3's commit, whose configurations describe it.
# The drop by layer reads the sign-off run's instance power and drop, so it
# runs last.
SIGNOFF_FLAGS  ?=
METAL_JOBS     ?= 4
METAL_FINAL_DB := $(METAL_RESULTS)/6_final.odb
METAL_CHANGED  ?= $(METAL_RESULTS)/5_metal_changed.txt
# mau has no bench patch, so its copy has no tb/ and runs the frozen bench
METAL_TB       := $(if $(filter /dev/null,$(METAL_TB_PATCH)),tb,$(METAL_BUILD)/tb)
METAL_HANDOFF  := $(METAL_FLOW)/handoff/$(METAL_DESIGN)
METAL_CHECKS   := scan xprop bank window slvt utilization clocks enables testmode-rtl testmode-gates ir masks nets slack
METAL_MASKS    := M1,V1,M2,V2,M3,V3,M4,V4,M5,V5,M6

.PHONY: metal-model-changes metal-context-caps metal-context-caps-fails $(addprefix metal-check-,$(METAL_CHECKS))

signoff-metal:
	$(MAKE) --no-print-directory metal-synth
	$(MAKE) --no-print-directory metal-final
	status=0; \
	$(MAKE) --no-print-directory handoff HANDOFF_DESIGN=$(METAL_DESIGN) HANDOFF_DB=$(METAL_FINAL_DB) \
	  HANDOFF_DIR=$(METAL_HANDOFF) || status=1; \
	$(MAKE) --no-print-directory check-release RELEASE_DESIGN=$(METAL_DESIGN) RELEASE_BUILT=$(METAL_HANDOFF) \
	  RELEASE_DB=$(METAL_FINAL_DB) || status=1; \
	$(MAKE) --no-print-directory -j$(METAL_JOBS) -k \
	  $(addprefix metal-check-,$(filter-out ir,$(METAL_CHECKS))) || status=1; \
	$(MAKE) --no-print-directory metal-check-ir || status=1; \
	exit $$status

# The two configurations may run their checks at once, so each takes its
# own work folders.
metal-check-scan:
	SCAN_WORK=build/checks/scan_$(METAL_DESIGN) $(MAKE) --no-print-directory scan-sim SCAN_DB=$(METAL_FINAL_DB)

metal-check-xprop:
	XPROP_WORK=build/checks/xprop_$(METAL_DESIGN) $(MAKE) --no-print-directory reset-xprop XPROP_RTL=$(METAL_BUILD)/rtl

metal-check-bank:
	BANK_GATE_WORK=build/checks/bank_gate_$(METAL_DESIGN) $(MAKE) --no-print-directory bank-gate GATE_RTL=$(METAL_BUILD)/rtl

metal-check-window:
	$(MAKE) --no-print-directory macro-window GATE_RTL=$(METAL_BUILD)/rtl MACRO_WINDOW_DESIGN=$(METAL_BUILD)/design.json \
	  MACRO_WINDOW_TB=$(METAL_TB) MACRO_WINDOW_WORK=$(MACRO_WINDOW_WORK)_$(METAL_DESIGN)

metal-check-slvt:
	$(MAKE) --no-print-directory slvt-share SLVT_DB=$(METAL_FINAL_DB)

metal-check-utilization:
	$(MAKE) --no-print-directory utilization

metal-check-clocks:
	$(MAKE) --no-print-directory check-clocks CLOCK_DB=$(METAL_FINAL_DB) CLOCK_REPORT=$(METAL_REPORTS)/6_final_clock.rpt

metal-check-enables:
	$(MAKE) --no-print-directory enable-paths ENABLE_DB=$(METAL_FINAL_DB) ENABLE_REPORTS=$(METAL_REPORTS)

metal-check-testmode-rtl:
	$(MAKE) --no-print-directory testmode-rtl TESTMODE_RTL=$(METAL_BUILD)/rtl

metal-check-testmode-gates:
	$(MAKE) --no-print-directory testmode-gates TESTMODE_DB=$(METAL_FINAL_DB)

# The masks of the change (Backing-MAU implementation, section 10.1), and
# the nets whose wires differ from release 1.1, which must be those that the
# metal stage routed
metal-check-masks:
	$(MAKE) --no-print-directory mask-changes CHANGES_OLD=$(basename $(METAL_START)) CHANGES_NEW=$(METAL_RESULTS)/6_final \
	  CHANGES_OUT=build/checks/changes_$(METAL_DESIGN) CHANGES_MASKS=$(METAL_MASKS)

metal-check-nets:
	$(MAKE) --no-print-directory net-changes CHANGES_OLD=$(basename $(METAL_START)) CHANGES_NEW=$(METAL_RESULTS)/6_final \
	  CHANGES_OUT=build/checks/changes_$(METAL_DESIGN) CHANGES_NETS=$(METAL_CHANGED)

# Endpoint slack of both modes against release 1.1. A path whose slack moved
# must pass a changed net, or a net whose coupling to a changed net moved.
METAL_SLACK := build/checks/slack_$(METAL_DESIGN)

metal-check-slack:
	mkdir -p $(METAL_SLACK)
	for mode in func shift; do \
	  MAU_ROOT=$(FLOW_ROOT) FLOW_HOME=$(FLOW_HOME) MAU_DB=$(METAL_START) MAU_MODE=$$mode MAU_SLACKS=$(METAL_SLACK)/old_$$mode.tsv \
	    openroad -exit -no_init -threads 4 scripts/slack_changes.tcl > $(METAL_SLACK)/old_$$mode.log 2>&1 || exit 1; \
	  MAU_ROOT=$(FLOW_ROOT) FLOW_HOME=$(FLOW_HOME) MAU_DB=$(METAL_FINAL_DB) MAU_MODE=$$mode MAU_SLACKS=$(METAL_SLACK)/new_$$mode.tsv \
	    openroad -exit -no_init -threads 4 scripts/slack_changes.tcl > $(METAL_SLACK)/new_$$mode.log 2>&1 || exit 1; \
	done
	$(PYTHON) scripts/slack_changes.py --old $(METAL_SLACK)/old_func.tsv $(METAL_SLACK)/old_shift.tsv \
	  --new $(METAL_SLACK)/new_func.tsv $(METAL_SLACK)/new_shift.tsv --changed $(METAL_CHANGED) \
	  --report $(METAL_SLACK)/slack_changes.rpt

# Timing models of the change against release 1.1's, arc by arc, with the
# paths of each differing arc at SS traced for changed and coupled nets.
# Not among the checks: 36 port pin capacitances of mau differ with no
# changed or coupled net on the port, a listed miss that metal-context-caps
# explains.
METAL_MODELS := build/checks/models_$(METAL_DESIGN)

metal-model-changes:
	mkdir -p $(METAL_MODELS)
	for corner in ss tt ff; do \
	  $(PYTHON) scripts/model_changes.py views/release_1.1/$(METAL_DESIGN)_$$corner.lib \
	    $(METAL_HANDOFF)/$(METAL_DESIGN)_$$corner.lib --csv $(METAL_MODELS)/$$corner.csv > $(METAL_MODELS)/$$corner.txt || exit 1; \
	done
	MAU_DB=$(METAL_FINAL_DB) MAU_SPEF=$(METAL_RESULTS)/6_final.spef MAU_CORNER=ss \
	  MAU_SDC=$(METAL_FLOW)/handoff/work/$(METAL_DESIGN)/$(METAL_DESIGN)_func_model.sdc MAU_ARCS=$(METAL_MODELS)/ss.csv \
	  MAU_CHANGED_NETS=$(METAL_CHANGED) MAU_REPORT=$(METAL_MODELS)/ss_paths.rpt \
	  MAU_PATH_NETS=$(METAL_MODELS)/ss_paths.nets FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_init -threads 4 scripts/model_paths.tcl > $(METAL_MODELS)/ss_paths.log 2>&1
	$(PYTHON) scripts/model_classes.py $(METAL_MODELS)/ss_paths.nets --old-spef $(basename $(METAL_START)).spef \
	  --new-spef $(METAL_RESULTS)/6_final.spef --changed $(METAL_CHANGED) \
	  --report $(METAL_MODELS)/ss_classes.rpt

# The port capacitances that differ, split by two more extractions into the
# part of the feed shapes and that of the changed wires. It reads the dumps
# of metal-check-nets and the CSV of metal-model-changes. Not among the
# checks: it explains a listed miss.
METAL_CONTEXT := build/checks/context_$(METAL_DESIGN)
context_run = MAU_SHAPES=$(METAL_CONTEXT)/feeds.tsv FLOW_HOME=$(FLOW_HOME) \
  openroad -exit -no_init -threads $(METAL_CONTEXT_THREADS) scripts/context_extract.tcl
METAL_CONTEXT_THREADS ?= 4

metal-context-caps:
	mkdir -p $(METAL_CONTEXT)
	$(PYTHON) scripts/context_caps.py shapes build/checks/changes_$(METAL_DESIGN)/nets $(METAL_CONTEXT)/feeds.tsv
	MAU_DB=$(METAL_START) MAU_MODE=add MAU_SPEF=$(METAL_CONTEXT)/added.spef $(context_run) \
	  > $(METAL_CONTEXT)/added.log 2>&1 || { tail -3 $(METAL_CONTEXT)/added.log; exit 1; }
	MAU_DB=$(METAL_FINAL_DB) MAU_MODE=remove MAU_SPEF=$(METAL_CONTEXT)/removed.spef $(context_run) \
	  > $(METAL_CONTEXT)/removed.log 2>&1 || { tail -3 $(METAL_CONTEXT)/removed.log; exit 1; }
	$(PYTHON) scripts/context_caps.py report --ports $(METAL_MODELS)/ss.csv --old $(basename $(METAL_START)).spef \
	  --added $(METAL_CONTEXT)/added.spef --removed $(METAL_CONTEXT)/removed.spef \
	  --new $(METAL_RESULTS)/6_final.spef --report $(METAL_CONTEXT)/context_caps.rpt

# With release 1.1's extraction given for the one without feeds, the changed
# wires' part is lost and the split must fail.
metal-context-caps-fails:
	! $(PYTHON) scripts/context_caps.py report --ports $(METAL_MODELS)/ss.csv --old $(basename $(METAL_START)).spef \
	  --added $(METAL_CONTEXT)/added.spef --removed $(basename $(METAL_START)).spef \
	  --new $(METAL_RESULTS)/6_final.spef > $(METAL_CONTEXT)/context_caps_bad.log
	grep -q '^FAIL  context_caps: the parts of' $(METAL_CONTEXT)/context_caps_bad.log
	@echo "PASS  metal-context-caps-fails: the split without the changed wires fails"

metal-check-ir:
	$(MAKE) --no-print-directory ir-layers IR_DB=$(METAL_FINAL_DB) IR_SIGNOFF=build/signoff/$(METAL_DESIGN) \
	  IR_OUT=build/ir_layers_$(METAL_DESIGN)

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
