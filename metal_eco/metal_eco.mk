# ==========================================================================
# metal_eco.mk
# Release 1.2 metal-only change of mau and mau_eco
# ==========================================================================

METAL_DESIGN ?= mau
METAL_BUILD  := $(FLOW_ROOT)/build/metal/$(METAL_DESIGN)
METAL_PATCH  := $(FLOW_ROOT)/metal_eco/rtl.patch
METAL_POWER  := $(FLOW_ROOT)/metal_eco/power.tcl

# Each configuration starts from its own final layout of release 1.1, and
# its RTL is that release's RTL with the test-mode patch on top.
ifeq ($(METAL_DESIGN),mau)
METAL_START     := $(FLOW_RESULTS)/6_final.odb
METAL_RTL_PATCH := $(METAL_PATCH)
METAL_TB_PATCH  := /dev/null
METAL_VARS      := -D flow=$(FLOW_BUILD)
else ifeq ($(METAL_DESIGN),mau_eco)
METAL_START     := $(ECO_RESULTS)/6_final.odb
METAL_RTL_PATCH := $(METAL_BUILD)/rtl.patch
METAL_TB_PATCH  := $(METAL_BUILD)/tb.patch
METAL_VARS      := -D eco=$(ECO_FLOW)
else
$(error METAL_DESIGN must be mau or mau_eco)
endif

METAL_FLOW    := $(METAL_BUILD)/layout
METAL_RESULTS := $(METAL_FLOW)/mau
METAL_REPORTS := $(METAL_FLOW)/reports
METAL_LOGS    := $(METAL_FLOW)/logs
METAL_DIGESTS := $(METAL_FLOW)/digests

METAL_ECO_VARS = ECO_BUILD=$(METAL_BUILD) ECO_RTL_PATCH=$(METAL_RTL_PATCH) ECO_TB_PATCH=$(METAL_TB_PATCH)

.PHONY: metal-rtl metal-synth metal-layout metal-final metal-start

# --------------------------------------------------------------------------
# Patched copy and synthesis
# --------------------------------------------------------------------------

# The late change's patches go first for mau_eco. Each pair is applied as
# one file, which GNU patch takes diff by diff. The grant run's reads in
# test mode follow release 1.2, in which test mode accesses no bank.
$(FLOW_ROOT)/build/metal/mau_eco/rtl.patch: FORCE
	@mkdir -p $(dir $@)
	@cat $(ECO_RTL_PATCH) $(METAL_PATCH) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(FLOW_ROOT)/build/metal/mau_eco/tb.patch: FORCE
	@mkdir -p $(dir $@)
	@cat $(ECO_TB_PATCH) $(FLOW_ROOT)/metal_eco/tb.patch > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

metal-rtl: $(if $(filter mau_eco,$(METAL_DESIGN)),$(METAL_RTL_PATCH) $(METAL_TB_PATCH))
	$(MAKE) --no-print-directory eco-rtl $(METAL_ECO_VARS)

metal-synth: metal-rtl
	$(MAKE) --no-print-directory eco-synth $(METAL_ECO_VARS)

# --------------------------------------------------------------------------
# Layout
# --------------------------------------------------------------------------

METAL_OPENROAD = openroad -exit -no_init -threads $(ECO_LAYOUT_THREADS)
METAL_ENV      = MAU_ROOT=$(FLOW_ROOT) MAU_RESULTS=$(METAL_RESULTS) MAU_REPORTS=$(METAL_REPORTS) FLOW_HOME=$(FLOW_HOME) \
                 ECO_START=$(METAL_START) METAL_POWER=$(METAL_POWER) ECO_THREADS=$(ECO_LAYOUT_THREADS)
METAL_MODES   := func shift

define metal_run
	@mkdir -p $(METAL_RESULTS) $(METAL_REPORTS) $(METAL_LOGS)
	@echo "metal: $(METAL_DESIGN) $(1)"
	@cd $(FLOW_ROOT) && $(METAL_ENV) TMPDIR=/tmp /usr/bin/time -f '$(1) %e s, %M kB' -a -o $(METAL_LOGS)/stage_times.txt \
		$(2) > $(METAL_LOGS)/$(1).log 2>&1 || { tail -40 $(METAL_LOGS)/$(1).log; rm -f $@; exit 1; }
	@tail -1 $(METAL_LOGS)/stage_times.txt
endef

define metal_digest
$(METAL_DIGESTS)/$(1).sha256: FORCE
	@mkdir -p $(METAL_DIGESTS)
	@cd $(FLOW_ROOT) && sha256sum $(patsubst $(FLOW_ROOT)/%,%,$(2)) > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi
endef

METAL_LAYOUT_INPUTS := $(METAL_START) $(basename $(METAL_START)).spef $(FLOW_SDC) $(METAL_POWER) \
                       $(addprefix $(FLOW_ROOT)/,metal_eco/metal_layout.tcl metal_eco/held_route.tcl metal_eco/wires.tcl \
                         eco/eco_extract.tcl flow/corners.tcl)
METAL_FINAL_INPUTS  := $(METAL_RESULTS)/5_eco.odb $(addprefix $(FLOW_ROOT)/flow/,finish.tcl corners.tcl density.tcl)

$(eval $(call metal_digest,5_metal,$(METAL_LAYOUT_INPUTS)))
$(eval $(call metal_digest,6_final,$(METAL_FINAL_INPUTS)))
$(foreach mode,$(METAL_MODES),$(eval $(call metal_digest,6_report_$(mode), \
  $(METAL_RESULTS)/6_final.odb $(METAL_RESULTS)/6_final.spef \
  $(FLOW_ROOT)/constraints/mau_$(mode).sdc $(FLOW_ROOT)/flow/finish.tcl $(FLOW_ROOT)/flow/corners.tcl)))

# The start layout is built by make final or make eco-final and is never a
# prerequisite, so that nothing here rebuilds release 1.1.
$(METAL_DIGESTS)/5_metal.sha256: | metal-start
$(METAL_DIGESTS)/6_final.sha256: | $(METAL_RESULTS)/5_eco.odb
$(foreach mode,$(METAL_MODES),$(METAL_DIGESTS)/6_report_$(mode).sha256): | $(METAL_RESULTS)/6_final.spef

metal-start:
	@for file in $(METAL_START) $(basename $(METAL_START)).spef; do \
	  test -f $$file || { echo "metal: $$file is missing, release 1.1 is built by make final and make eco-final"; exit 1; }; \
	done

metal-layout: $(METAL_RESULTS)/5_eco.odb
metal-final:  $(METAL_RESULTS)/6_final.gds $(METAL_RESULTS)/6_final.png \
              $(foreach mode,$(METAL_MODES),$(METAL_REPORTS)/6_final_$(mode).rpt)

# Enable gates from spares, rail feeds, reroute and extraction
$(METAL_RESULTS)/5_eco.odb: $(METAL_DIGESTS)/5_metal.sha256
	$(call metal_run,5_metal,$(METAL_OPENROAD) metal_eco/metal_layout.tcl)

# The frozen flow's finish stage. Its filler step finds the rows full and
# adds nothing.
$(METAL_RESULTS)/6_final.odb: $(METAL_DIGESTS)/6_final.sha256
	$(call metal_run,6_final,env QT_QPA_PLATFORM=offscreen $(METAL_OPENROAD) flow/finish.tcl)

$(addprefix $(METAL_RESULTS)/6_final.,def gds spef png): $(METAL_RESULTS)/6_final.odb
	@test -f $@ || { echo "metal: $@ is missing, remove $< to write it again"; exit 1; }

$(METAL_REPORTS)/6_final_%.rpt: $(METAL_DIGESTS)/6_report_%.sha256
	$(call metal_run,6_report_$*,env MAU_MODE=$* $(METAL_OPENROAD) flow/finish.tcl)
