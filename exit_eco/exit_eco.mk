# ==========================================================================
# exit_eco.mk
# Release 1.4 test-mode exit reset on the final layouts of release 1.3
# ==========================================================================

EXIT_DESIGN ?= mau
EXIT_BUILD  := $(FLOW_ROOT)/build/exit/$(EXIT_DESIGN)
EXIT_PATCH  := $(FLOW_ROOT)/exit_eco/rtl.patch
EXIT_TB     := $(wildcard $(FLOW_ROOT)/exit_eco/tb.patch)

# Each configuration starts from its own final layout of release 1.3, and
# its RTL is that release's RTL with the exit patch on top: for mau the
# test-mode patch, for mau_eco the late change's patch before it.
EXIT_START     := $(FLOW_ROOT)/build/metal/$(EXIT_DESIGN)/layout/mau/6_final.odb
EXIT_OLD_SYNTH := $(FLOW_ROOT)/build/metal/$(EXIT_DESIGN)/flow/mau/1_synth.v
ifeq ($(EXIT_DESIGN),mau)
EXIT_RTL_PARTS := $(FLOW_ROOT)/metal_eco/rtl.patch $(EXIT_PATCH)
EXIT_TB_PARTS  := $(EXIT_TB)
else ifeq ($(EXIT_DESIGN),mau_eco)
EXIT_RTL_PARTS := $(ECO_RTL_PATCH) $(FLOW_ROOT)/metal_eco/rtl.patch $(EXIT_PATCH)
EXIT_TB_PARTS  := $(ECO_TB_PATCH) $(FLOW_ROOT)/metal_eco/tb.patch $(EXIT_TB)
else
$(error EXIT_DESIGN must be mau or mau_eco)
endif

EXIT_RTL_PATCH := $(EXIT_BUILD)/rtl.patch
EXIT_TB_PATCH  := $(if $(strip $(EXIT_TB_PARTS)),$(EXIT_BUILD)/tb.patch,/dev/null)

EXIT_FLOW    := $(EXIT_BUILD)/layout
EXIT_RESULTS := $(EXIT_FLOW)/mau
EXIT_REPORTS := $(EXIT_FLOW)/reports
EXIT_LOGS    := $(EXIT_FLOW)/logs
EXIT_DIGESTS := $(EXIT_FLOW)/digests

EXIT_ECO_VARS = ECO_BUILD=$(EXIT_BUILD) ECO_RTL_PATCH=$(EXIT_RTL_PATCH) ECO_TB_PATCH=$(EXIT_TB_PATCH)

.PHONY: exit-rtl exit-synth exit-layout exit-final exit-start

# --------------------------------------------------------------------------
# Patched copy and synthesis
# --------------------------------------------------------------------------

# The patches are applied as one file, which GNU patch takes diff by diff
$(EXIT_BUILD)/rtl.patch: FORCE
	@mkdir -p $(dir $@)
	@cat $(EXIT_RTL_PARTS) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(EXIT_BUILD)/tb.patch: FORCE
	@mkdir -p $(dir $@)
	@cat $(EXIT_TB_PARTS) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

exit-rtl: $(EXIT_RTL_PATCH) $(filter-out /dev/null,$(EXIT_TB_PATCH))
	$(MAKE) --no-print-directory eco-rtl $(EXIT_ECO_VARS)

exit-synth: exit-rtl
	$(MAKE) --no-print-directory eco-synth $(EXIT_ECO_VARS)

# --------------------------------------------------------------------------
# Layout
# --------------------------------------------------------------------------

EXIT_OPENROAD = openroad -exit -no_init -threads $(ECO_LAYOUT_THREADS)
EXIT_ENV      = MAU_ROOT=$(FLOW_ROOT) MAU_RESULTS=$(EXIT_RESULTS) MAU_REPORTS=$(EXIT_REPORTS) FLOW_HOME=$(FLOW_HOME) \
                ECO_START=$(EXIT_START) ECO_SYNTH=$(EXIT_BUILD)/flow/mau/1_synth.v ECO_THREADS=$(ECO_LAYOUT_THREADS) \
                EXIT_OLD_SYNTH=$(EXIT_OLD_SYNTH)
EXIT_MODES   := func shift

define exit_run
	@mkdir -p $(EXIT_RESULTS) $(EXIT_REPORTS) $(EXIT_LOGS)
	@echo "exit: $(EXIT_DESIGN) $(1)"
	@cd $(FLOW_ROOT) && $(EXIT_ENV) TMPDIR=/tmp /usr/bin/time -f '$(1) %e s, %M kB' -a -o $(EXIT_LOGS)/stage_times.txt \
		$(2) > $(EXIT_LOGS)/$(1).log 2>&1 || { tail -40 $(EXIT_LOGS)/$(1).log; rm -f $@; exit 1; }
	@tail -1 $(EXIT_LOGS)/stage_times.txt
endef

define exit_digest
$(EXIT_DIGESTS)/$(1).sha256: FORCE
	@mkdir -p $(EXIT_DIGESTS)
	@cd $(FLOW_ROOT) && sha256sum $(patsubst $(FLOW_ROOT)/%,%,$(2)) > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi
endef

# The layout rules apply to the exit change's own folder only. The port
# change runs this file's checks with EXIT_BUILD set to its own folder,
# whose layout its own rules build.
ifeq ($(EXIT_BUILD),$(FLOW_ROOT)/build/exit/$(EXIT_DESIGN))

EXIT_LAYOUT_INPUTS := $(EXIT_START) $(basename $(EXIT_START)).spef $(EXIT_BUILD)/flow/mau/1_synth.v $(EXIT_OLD_SYNTH) \
                      $(FLOW_SDC) $(addprefix $(FLOW_ROOT)/,exit_eco/exit_layout.tcl exit_eco/exit_patch.py \
                        metal_eco/held_route.tcl metal_eco/wires.tcl \
                        eco/eco_extract.tcl flow/corners.tcl)
EXIT_FINAL_INPUTS  := $(EXIT_RESULTS)/5_eco.odb $(addprefix $(FLOW_ROOT)/flow/,finish.tcl corners.tcl density.tcl)

$(eval $(call exit_digest,5_exit,$(EXIT_LAYOUT_INPUTS)))
$(eval $(call exit_digest,6_final,$(EXIT_FINAL_INPUTS)))
$(foreach mode,$(EXIT_MODES),$(eval $(call exit_digest,6_report_$(mode), \
  $(EXIT_RESULTS)/6_final.odb $(EXIT_RESULTS)/6_final.spef \
  $(FLOW_ROOT)/constraints/mau_$(mode).sdc $(FLOW_ROOT)/flow/finish.tcl $(FLOW_ROOT)/flow/corners.tcl)))

# The start layout is built by make metal-final and is never a
# prerequisite, so that nothing here rebuilds release 1.3.
$(EXIT_DIGESTS)/5_exit.sha256: | exit-start $(EXIT_BUILD)/flow/mau/1_synth.v
$(EXIT_DIGESTS)/6_final.sha256: | $(EXIT_RESULTS)/5_eco.odb
$(foreach mode,$(EXIT_MODES),$(EXIT_DIGESTS)/6_report_$(mode).sha256): | $(EXIT_RESULTS)/6_final.spef

exit-start:
	@for file in $(EXIT_START) $(basename $(EXIT_START)).spef $(EXIT_OLD_SYNTH); do \
	  test -f $$file || { echo "exit: $$file is missing, release 1.3 is built by make metal-final"; exit 1; }; \
	done

exit-layout: $(EXIT_RESULTS)/5_eco.odb
exit-final:  $(EXIT_RESULTS)/6_final.gds $(EXIT_RESULTS)/6_final.png \
             $(foreach mode,$(EXIT_MODES),$(EXIT_REPORTS)/6_final_$(mode).rpt)

# New cells, changed connections, held reroute and extraction
$(EXIT_RESULTS)/5_eco.odb: $(EXIT_DIGESTS)/5_exit.sha256
	$(call exit_run,5_exit,$(EXIT_OPENROAD) exit_eco/exit_layout.tcl)

# The frozen flow's finish stage. Its filler step fills the gaps that the
# layout stage left.
$(EXIT_RESULTS)/6_final.odb: $(EXIT_DIGESTS)/6_final.sha256
	$(call exit_run,6_final,env QT_QPA_PLATFORM=offscreen $(EXIT_OPENROAD) flow/finish.tcl)

$(addprefix $(EXIT_RESULTS)/6_final.,def gds spef png): $(EXIT_RESULTS)/6_final.odb
	@test -f $@ || { echo "exit: $@ is missing, remove $< to write it again"; exit 1; }

$(EXIT_REPORTS)/6_final_%.rpt: $(EXIT_DIGESTS)/6_report_%.sha256
	$(call exit_run,6_report_$*,env MAU_MODE=$* $(EXIT_OPENROAD) flow/finish.tcl)

endif

# --------------------------------------------------------------------------
# Timing of the exit logic
# --------------------------------------------------------------------------

# Setup, hold, recovery and removal of every flop of the exit logic, with
# the clock network delay at both ends of each worst path, one corner a
# session, under the flow constraints in which test_mode is timed
EXIT_TIMING := build/checks/exit_timing_$(EXIT_DESIGN)

.PHONY: exit-timing

exit-timing:
	mkdir -p $(EXIT_TIMING)
	status=0; \
	for corner in ss tt ff; do \
	  MAU_ROOT=$(FLOW_ROOT) FLOW_HOME=$(FLOW_HOME) MAU_DB=$(EXIT_RESULTS)/6_final.odb MAU_CORNER=$$corner \
	    MAU_REPORT=$(EXIT_TIMING)/$$corner.rpt openroad -exit -no_init -threads 4 scripts/exit_timing.tcl \
	    > $(EXIT_TIMING)/$$corner.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL)  exit_timing' $(EXIT_TIMING)/$$corner.log || { echo "FAIL  exit_timing: no verdict at $$corner"; status=1; }; \
	done; \
	exit $$status

# --------------------------------------------------------------------------
# Project checks of the exit change
# --------------------------------------------------------------------------

# The checks of the metal change, on the exit change's layout and RTL, with
# release 1.3's layout as the reference. Each takes its own work folder, so
# that both configurations can run at once.
EXIT_FINAL_DB := $(EXIT_RESULTS)/6_final.odb
EXIT_CHANGED  := $(EXIT_RESULTS)/5_exit_changed.txt
EXIT_BENCH    := $(if $(filter /dev/null,$(EXIT_TB_PATCH)),tb,$(EXIT_BUILD)/tb)
EXIT_CHECKS   := scan xprop bank window slvt utilization clocks enables testmode-rtl testmode-gates ir masks nets slack
EXIT_CHANGES  := build/checks/changes_exit_$(EXIT_DESIGN)
EXIT_SLACK    := build/checks/slack_exit_$(EXIT_DESIGN)

.PHONY: $(addprefix exit-check-,$(EXIT_CHECKS))

exit-check-scan:
	SCAN_WORK=build/checks/scan_exit_$(EXIT_DESIGN) $(MAKE) --no-print-directory scan-sim SCAN_DB=$(EXIT_FINAL_DB)

exit-check-xprop:
	XPROP_WORK=build/checks/xprop_exit_$(EXIT_DESIGN) $(MAKE) --no-print-directory reset-xprop XPROP_RTL=$(EXIT_BUILD)/rtl

exit-check-bank:
	BANK_GATE_WORK=build/checks/bank_gate_exit_$(EXIT_DESIGN) $(MAKE) --no-print-directory bank-gate GATE_RTL=$(EXIT_BUILD)/rtl

exit-check-window:
	$(MAKE) --no-print-directory macro-window GATE_RTL=$(EXIT_BUILD)/rtl MACRO_WINDOW_DESIGN=$(EXIT_BUILD)/design.json \
	  MACRO_WINDOW_TB=$(EXIT_BENCH) MACRO_WINDOW_WORK=build/checks/macro_window_exit_$(EXIT_DESIGN)

exit-check-slvt:
	$(MAKE) --no-print-directory slvt-share SLVT_DB=$(EXIT_FINAL_DB)

exit-check-utilization:
	$(MAKE) --no-print-directory utilization

exit-check-clocks:
	$(MAKE) --no-print-directory check-clocks CLOCK_DB=$(EXIT_FINAL_DB) CLOCK_REPORT=$(EXIT_REPORTS)/6_final_clock.rpt

exit-check-enables:
	$(MAKE) --no-print-directory enable-paths ENABLE_DB=$(EXIT_FINAL_DB) ENABLE_REPORTS=$(EXIT_REPORTS)

exit-check-testmode-rtl:
	$(MAKE) --no-print-directory testmode-rtl TESTMODE_RTL=$(EXIT_BUILD)/rtl

exit-check-testmode-gates:
	$(MAKE) --no-print-directory testmode-gates TESTMODE_DB=$(EXIT_FINAL_DB)

# The masks of the change (Backing-MAU implementation, section 11.1)
exit-check-masks:
	$(MAKE) --no-print-directory mask-changes CHANGES_OLD=$(basename $(EXIT_START)) CHANGES_NEW=$(EXIT_RESULTS)/6_final \
	  CHANGES_OUT=$(EXIT_CHANGES) CHANGES_MASKS=$(EXIT_MASKS)

exit-check-nets:
	$(MAKE) --no-print-directory net-changes CHANGES_OLD=$(basename $(EXIT_START)) CHANGES_NEW=$(EXIT_RESULTS)/6_final \
	  CHANGES_OUT=$(EXIT_CHANGES) CHANGES_NETS=$(EXIT_CHANGED)

exit-check-slack:
	mkdir -p $(EXIT_SLACK)
	for mode in func shift; do \
	  MAU_ROOT=$(FLOW_ROOT) FLOW_HOME=$(FLOW_HOME) MAU_DB=$(EXIT_START) MAU_MODE=$$mode MAU_SLACKS=$(EXIT_SLACK)/old_$$mode.tsv \
	    openroad -exit -no_init -threads 4 scripts/slack_changes.tcl > $(EXIT_SLACK)/old_$$mode.log 2>&1 || exit 1; \
	  MAU_ROOT=$(FLOW_ROOT) FLOW_HOME=$(FLOW_HOME) MAU_DB=$(EXIT_FINAL_DB) MAU_MODE=$$mode MAU_SLACKS=$(EXIT_SLACK)/new_$$mode.tsv \
	    openroad -exit -no_init -threads 4 scripts/slack_changes.tcl > $(EXIT_SLACK)/new_$$mode.log 2>&1 || exit 1; \
	done
	$(PYTHON) scripts/slack_changes.py --old $(EXIT_SLACK)/old_func.tsv $(EXIT_SLACK)/old_shift.tsv \
	  --new $(EXIT_SLACK)/new_func.tsv $(EXIT_SLACK)/new_shift.tsv --changed $(EXIT_CHANGED) \
	  --report $(EXIT_SLACK)/slack_changes.rpt

exit-check-ir:
	$(MAKE) --no-print-directory ir-layers IR_DB=$(EXIT_FINAL_DB) IR_SIGNOFF=build/signoff/$(EXIT_DESIGN) \
	  IR_OUT=build/ir_layers_exit_$(EXIT_DESIGN)
