# ==========================================================================
# eco.mk
# Patched copy and synthesis of the late change
# ==========================================================================

ECO_BUILD     ?= $(FLOW_ROOT)/build/eco
ECO_RTL_PATCH ?= $(FLOW_ROOT)/eco/rtl.patch
ECO_TB_PATCH  ?= $(FLOW_ROOT)/eco/tb.patch
ECO_THREADS   ?= 4
# Threads of the layout stages, pinned as the frozen flow's
ECO_LAYOUT_THREADS ?= 8
# Detailed routing of the change: whole (every signal wire again along the
# kept guides) or changed (the changed nets on the kept wires)
ECO_ROUTE     ?= whole

ECO_RELATIVE  := $(patsubst $(FLOW_ROOT)/%,%,$(ECO_BUILD))
ECO_DIGESTS   := $(ECO_BUILD)/digests
ECO_TB_FILES  := $(sort $(shell cd $(FLOW_ROOT) && find tb -type f))

.PHONY: eco-rtl eco-synth eco-synth-check

# --------------------------------------------------------------------------
# Patched copy
# --------------------------------------------------------------------------

eco-rtl: $(ECO_BUILD)/design.json
	@if [ -f $(ECO_TB_PATCH) ]; then \
	  echo "eco: $(ECO_RELATIVE)/rtl and $(ECO_RELATIVE)/tb patched, $(ECO_RELATIVE)/design.json names them"; \
	else \
	  echo "eco: $(patsubst $(FLOW_ROOT)/%,%,$(ECO_TB_PATCH)) absent, so the bench copy is skipped and $(ECO_RELATIVE)/design.json names tb/"; \
	  echo "eco: $(ECO_RELATIVE)/rtl patched"; \
	fi

# As in the flow, a step is redone when the content of its inputs changes,
# and each digest file is rewritten only when its digest differs.
define eco_digest
$(ECO_DIGESTS)/$(1).sha256: FORCE
	@mkdir -p $(ECO_DIGESTS)
	@cd $(FLOW_ROOT) && sha256sum $(patsubst $(FLOW_ROOT)/%,%,$(2)) > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi
endef

# An absent bench patch drops out of the list, so its arrival changes the digest
$(eval $(call eco_digest,rtl,$(FLOW_RTL) $(ECO_RTL_PATCH)))
$(eval $(call eco_digest,tb,$(addprefix $(FLOW_ROOT)/,$(ECO_TB_FILES)) $(wildcard $(ECO_TB_PATCH))))
$(eval $(call eco_digest,design,$(FLOW_ROOT)/design.json))

# Each patch is applied to a fresh copy without fuzz, and may touch only its
# own folder. With --forward, a hunk that looks already applied fails rather
# than being reversed.
ECO_PATCH = patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch

$(ECO_BUILD)/rtl.done: $(ECO_DIGESTS)/rtl.sha256
	rm -rf $@ $(ECO_BUILD)/rtl $(ECO_BUILD)/stage
	@if grep '^+++ ' $(ECO_RTL_PATCH) | grep -v '^+++ b/rtl/'; then \
	  echo "eco: $(ECO_RTL_PATCH) touches files outside rtl/"; exit 1; \
	fi
	mkdir -p $(ECO_BUILD)/stage
	cp -r $(FLOW_ROOT)/rtl $(ECO_BUILD)/stage/rtl
	$(ECO_PATCH) -d $(ECO_BUILD)/stage -i $(ECO_RTL_PATCH)
	mv $(ECO_BUILD)/stage/rtl $(ECO_BUILD)/rtl
	rm -rf $(ECO_BUILD)/stage
	touch $@

$(ECO_BUILD)/tb.done: $(ECO_DIGESTS)/tb.sha256
	rm -rf $@ $(ECO_BUILD)/tb $(ECO_BUILD)/stage
	@if [ -f $(ECO_TB_PATCH) ]; then \
	  if grep '^+++ ' $(ECO_TB_PATCH) | grep -v '^+++ b/tb/'; then \
	    echo "eco: $(ECO_TB_PATCH) touches files outside tb/"; exit 1; \
	  fi; \
	  echo "eco: bench copy patched with $(ECO_TB_PATCH)"; \
	  mkdir -p $(ECO_BUILD)/stage && \
	  cp -r $(FLOW_ROOT)/tb $(ECO_BUILD)/stage/tb && \
	  $(ECO_PATCH) -d $(ECO_BUILD)/stage -i $(ECO_TB_PATCH) && \
	  mv $(ECO_BUILD)/stage/tb $(ECO_BUILD)/tb && \
	  rm -rf $(ECO_BUILD)/stage; \
	fi
	touch $@

# Design file of the patched copy: the frozen one with rtl/ and, once the
# bench is patched, tb/ moved under the copy and the grant run added. The
# grant run holds all its parts, because the bench check takes at most
# twelve runs and the frozen bench has eleven.
ECO_BENCH_RUNS := +test=grant

$(ECO_BUILD)/design.json: $(ECO_BUILD)/rtl.done $(ECO_BUILD)/tb.done $(ECO_DIGESTS)/design.sha256
	@moves="-e s#\"rtl/#\"$(ECO_RELATIVE)/rtl/#"; \
	if [ -d $(ECO_BUILD)/tb ]; then moves="$$moves -e s#\"tb/#\"$(ECO_RELATIVE)/tb/#"; fi; \
	sed $$moves $(FLOW_ROOT)/design.json > $@.new
	@if [ -d $(ECO_BUILD)/tb ]; then \
	  $(PYTHON) -c 'import json, sys; \
	    design = json.load(open(sys.argv[1])); \
	    design["bench"]["plusargs"] += sys.argv[2:]; \
	    json.dump(design, open(sys.argv[1], "w"), indent=2)' $@.new $(ECO_BENCH_RUNS); \
	fi
	@cd $(FLOW_ROOT) && $(PYTHON) -c 'import json, os, sys; \
	  design = json.load(open(sys.argv[1])); \
	  files = design["files"] + design["bench"]["files"]; \
	  missing = [name for name in files if not os.path.isfile(name)]; \
	  moved = [name for name in design["files"] if name.startswith(sys.argv[2] + "/rtl/")]; \
	  sys.exit("eco: missing " + " ".join(missing) if missing else \
	           None if len(moved) == len(design["files"]) else "eco: RTL left outside the copy")' \
	  $@.new $(ECO_RELATIVE)
	mv -f $@.new $@

# --------------------------------------------------------------------------
# Synthesis of the patched copy
# --------------------------------------------------------------------------

ECO_FLOW         := $(ECO_BUILD)/flow
ECO_RESULTS      := $(ECO_FLOW)/mau
ECO_REPORTS      := $(ECO_FLOW)/reports
ECO_LOGS         := $(ECO_FLOW)/logs
ECO_ORFS_WORK    := $(ECO_FLOW)/orfs
ECO_ORFS_RESULTS := $(ECO_ORFS_WORK)/results/asap7/mau/base
ECO_ORFS_REPORTS := $(ECO_ORFS_WORK)/reports/asap7/mau/base

# The frozen synthesis call of flow/flow.mk with only the work folder, the
# thread count and the RTL changed. Yosys takes no thread count here.
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
	MAU_ROOT=$(FLOW_ROOT) \
	WORK_HOME=$(ECO_ORFS_WORK) \
	NUM_CORES=$(ECO_THREADS) \
	YOSYS_EXE=$(shell command -v yosys) \
	OPENROAD_EXE=$(shell command -v openroad) \
	'DONT_USE_CELLS=$(FLOW_DONT_USE)'

eco-synth: $(ECO_RESULTS)/1_synth.v

$(ECO_DIGESTS)/1_synth.sha256: $(ECO_BUILD)/rtl.done FORCE
	@mkdir -p $(ECO_DIGESTS)
	@cd $(FLOW_ROOT) && sha256sum $(ECO_RELATIVE)/rtl/*.sv $(patsubst $(FLOW_ROOT)/%,%,$(FLOW_SDC)) flow/config.mk > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(ECO_RESULTS)/1_synth.v: $(ECO_DIGESTS)/1_synth.sha256
	rm -f $(ECO_ORFS_RESULTS)/1_*
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	@echo "eco: 1_synth of $(ECO_RELATIVE)/rtl"
	@cd $(FLOW_ROOT) && files="$$(LC_ALL=C ls $(ECO_BUILD)/rtl/*.sv | tr '\n' ' ')" && \
	  TMPDIR=/tmp /usr/bin/time -f '1_synth %e s, %M kB' -a -o $(ECO_LOGS)/stage_times.txt \
	  $(ECO_ORFS) "VERILOG_FILES=$$files" $(ECO_ORFS_RESULTS)/1_2_yosys.v > $(ECO_LOGS)/1_synth.log 2>&1 || \
	  { tail -40 $(ECO_LOGS)/1_synth.log; rm -f $@; exit 1; }
	@tail -1 $(ECO_LOGS)/stage_times.txt
	cp $(ECO_ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ECO_ORFS_REPORTS)/synth_stat.txt $(ECO_REPORTS)/1_synth_stat.txt

# --------------------------------------------------------------------------
# Same synthesis as the frozen design
# --------------------------------------------------------------------------

# The unpatched RTL goes through eco-synth into its own folder, and its cell
# count and area must equal those of the frozen synthesis report.
ECO_FROZEN_STAT ?= $(FLOW_REPORTS)/1_synth_stat.txt
ECO_SAME_BUILD  := $(ECO_BUILD)/unpatched

ECO_CELLS = awk '/=== design hierarchy ===/ { found = 1 } found && $$3 == "mau" && $$1 ~ /^[0-9]+$$/ { print $$1; exit }'
ECO_AREA  = awk -F': ' '/Chip area for top module/ { print $$2; exit }'

eco-synth-check:
	$(MAKE) --no-print-directory eco-synth ECO_BUILD=$(ECO_SAME_BUILD) ECO_RTL_PATCH=/dev/null
	@status=0; \
	for file in $(ECO_FROZEN_STAT) $(ECO_SAME_BUILD)/flow/reports/1_synth_stat.txt; do \
	  cells=$$($(ECO_CELLS) $$file); area=$$($(ECO_AREA) $$file); \
	  if [ -z "$$cells" ] || [ -z "$$area" ]; then echo "eco: no cell count or area in $$file"; status=1; fi; \
	  echo "eco: $$cells cells, $$area um2 in $$file"; \
	  result="$$result $$cells/$$area"; \
	done; \
	set -- $$result; \
	if [ $$status -eq 0 ] && [ "$$1" = "$$2" ]; then \
	  echo "eco: unpatched synthesis equals the frozen one"; \
	else \
	  echo "eco: unpatched synthesis differs from the frozen one, or a report is unreadable"; exit 1; \
	fi

# --------------------------------------------------------------------------
# Layout of the late change
# --------------------------------------------------------------------------

# The change goes into the frozen final database, whose SPEF lies beside it.
# Neither is a prerequisite, so that make never rebuilds or touches the
# frozen flow from here. Their content enters the digest.
ECO_START      ?= $(FLOW_RESULTS)/6_final.odb
ECO_START_SPEF ?= $(basename $(ECO_START)).spef
ECO_OPENROAD    = openroad -exit -no_init -threads $(ECO_LAYOUT_THREADS)
ECO_ENV         = MAU_ROOT=$(FLOW_ROOT) MAU_RESULTS=$(ECO_RESULTS) MAU_REPORTS=$(ECO_REPORTS) FLOW_HOME=$(FLOW_HOME) \
                  ECO_START=$(ECO_START) ECO_SYNTH=$(ECO_RESULTS)/1_synth.v ECO_THREADS=$(ECO_LAYOUT_THREADS) \
                  ECO_ROUTE=$(ECO_ROUTE)
ECO_MODES      := func shift

.PHONY: eco-layout eco-final

# As flow_run, into the folder of the change
define eco_run
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	@echo "eco: $(1)"
	@cd $(FLOW_ROOT) && $(ECO_ENV) TMPDIR=/tmp /usr/bin/time -f '$(1) %e s, %M kB' -a -o $(ECO_LOGS)/stage_times.txt \
		$(2) > $(ECO_LOGS)/$(1).log 2>&1 || { tail -40 $(ECO_LOGS)/$(1).log; rm -f $@; exit 1; }
	@tail -1 $(ECO_LOGS)/stage_times.txt
endef

ECO_LAYOUT_INPUTS := $(ECO_START) $(ECO_START_SPEF) $(ECO_RESULTS)/1_synth.v $(FLOW_SDC) \
                     $(addprefix $(FLOW_ROOT)/,eco/eco_layout.tcl eco/eco_cones.py eco/eco_extract.tcl flow/corners.tcl)
ECO_FINAL_INPUTS  := $(ECO_RESULTS)/5_eco.odb $(addprefix $(FLOW_ROOT)/flow/,finish.tcl corners.tcl density.tcl)

$(eval $(call eco_digest,5_eco,$(ECO_LAYOUT_INPUTS)))
$(eval $(call eco_digest,6_final,$(ECO_FINAL_INPUTS)))
$(foreach mode,$(ECO_MODES),$(eval $(call eco_digest,6_report_$(mode), \
  $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.spef \
  $(FLOW_ROOT)/constraints/mau_$(mode).sdc $(FLOW_ROOT)/flow/finish.tcl $(FLOW_ROOT)/flow/corners.tcl)))

$(ECO_DIGESTS)/5_eco.sha256:   | $(ECO_RESULTS)/1_synth.v eco-start
$(ECO_DIGESTS)/6_final.sha256: | $(ECO_RESULTS)/5_eco.odb
$(foreach mode,$(ECO_MODES),$(ECO_DIGESTS)/6_report_$(mode).sha256): | $(ECO_RESULTS)/6_final.spef

.PHONY: eco-start
eco-start:
	@for file in $(ECO_START) $(ECO_START_SPEF); do \
	  test -f $$file || { echo "eco: $$file is missing, the frozen layout is built by make final"; exit 1; }; \
	done

eco-layout: $(ECO_RESULTS)/5_eco.odb
eco-final:  $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.png \
            $(foreach mode,$(ECO_MODES),$(ECO_REPORTS)/6_final_$(mode).rpt)

# Patched cones, spares, repair of the touched paths, reroute and extraction
$(ECO_RESULTS)/5_eco.odb: $(ECO_DIGESTS)/5_eco.sha256
	$(call eco_run,5_eco,$(ECO_OPENROAD) eco/eco_layout.tcl)

# The frozen flow's finish stage, in the folder of the change
$(ECO_RESULTS)/6_final.odb: $(ECO_DIGESTS)/6_final.sha256
	$(call eco_run,6_final,env QT_QPA_PLATFORM=offscreen $(ECO_OPENROAD) flow/finish.tcl)

$(addprefix $(ECO_RESULTS)/6_final.,def gds spef png): $(ECO_RESULTS)/6_final.odb
	@test -f $@ || { echo "eco: $@ is missing, remove $< to write it again"; exit 1; }

$(ECO_REPORTS)/6_final_%.rpt: $(ECO_DIGESTS)/6_report_%.sha256
	$(call eco_run,6_report_$*,env MAU_MODE=$* $(ECO_OPENROAD) flow/finish.tcl)
