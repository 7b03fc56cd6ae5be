# ==========================================================================
# flow.mk
# Synthesis to placed database of mau
# ==========================================================================

FLOW_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME    ?= /opt/orfs/flow
FLOW_BUILD   ?= $(FLOW_ROOT)/build/flow
FLOW_RESULTS := $(FLOW_BUILD)/mau
FLOW_REPORTS := $(FLOW_BUILD)/reports
FLOW_LOGS    := $(FLOW_BUILD)/logs
FLOW_THREADS ?= 8

FLOW_RTL     := $(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv))
FLOW_SDC     := $(FLOW_ROOT)/constraints/mau_flow.sdc

# --------------------------------------------------------------------------
# Tools
# --------------------------------------------------------------------------

FLOW_ORFS_WORK    := $(FLOW_BUILD)/orfs
FLOW_ORFS_RESULTS := $(FLOW_ORFS_WORK)/results/asap7/mau/base
FLOW_ORFS_REPORTS := $(FLOW_ORFS_WORK)/reports/asap7/mau/base

# The platform overwrites DONT_USE_CELLS, so the list goes on the command
# line. DFFHQx4 has no scan twin. Synthesis maps LVT only, and SLVT is left
# to timing repair where a path needs it.
FLOW_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL

FLOW_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
	MAU_ROOT=$(FLOW_ROOT) \
	WORK_HOME=$(FLOW_ORFS_WORK) \
	NUM_CORES=$(FLOW_THREADS) \
	YOSYS_EXE=$(shell command -v yosys) \
	OPENROAD_EXE=$(shell command -v openroad) \
	'DONT_USE_CELLS=$(FLOW_DONT_USE)'

FLOW_ENV = MAU_ROOT=$(FLOW_ROOT) MAU_RESULTS=$(FLOW_RESULTS) MAU_REPORTS=$(FLOW_REPORTS) FLOW_HOME=$(FLOW_HOME)

# Each stage logs its own run time. A failed stage shows its last lines and
# removes its target, since openroad may have written it before the error.
define flow_run
	@mkdir -p $(FLOW_RESULTS) $(FLOW_REPORTS) $(FLOW_LOGS)
	@echo "flow: $(1)"
	@cd $(FLOW_ROOT) && $(FLOW_ENV) TMPDIR=/tmp /usr/bin/time -f '$(1) %e s, %M kB' -a -o $(FLOW_LOGS)/stage_times.txt \
		$(2) > $(FLOW_LOGS)/$(1).log 2>&1 || { tail -40 $(FLOW_LOGS)/$(1).log; rm -f $@; exit 1; }
	@tail -1 $(FLOW_LOGS)/stage_times.txt
endef

FLOW_OPENROAD = openroad -exit -no_init -threads $(FLOW_THREADS)

# --------------------------------------------------------------------------
# Stages
# --------------------------------------------------------------------------

.PHONY: synth floorplan pdn place

synth:     $(FLOW_RESULTS)/1_synth.v
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
pdn:       $(FLOW_RESULTS)/2_pdn.odb
place:     $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_place.png

# A stage is redone when the content of its inputs changes, not their dates,
# because every checkout gives the files new dates. Each digest file is
# rewritten only when the digest of its inputs differs.
FLOW_DIGESTS := $(FLOW_BUILD)/digests

define flow_digest
$(FLOW_DIGESTS)/$(1).sha256: FORCE
	@mkdir -p $(FLOW_DIGESTS)
	@cd $(FLOW_ROOT) && sha256sum $(patsubst $(FLOW_ROOT)/%,%,$(2)) > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi
endef

FLOW_SYNTH_INPUTS     := $(FLOW_RTL) $(FLOW_SDC) $(FLOW_ROOT)/flow/config.mk
FLOW_FLOORPLAN_INPUTS := $(addprefix $(FLOW_ROOT)/flow/,floorplan.tcl scan.tcl setup.tcl)
FLOW_PDN_INPUTS       := $(addprefix $(FLOW_ROOT)/flow/,pdn.tcl setup.tcl)
FLOW_PLACE_INPUTS     := $(FLOW_SDC) $(addprefix $(FLOW_ROOT)/flow/,place.tcl scan.tcl spares.tcl setup.tcl density.tcl) \
                         $(FLOW_ROOT)/views/release_1.0/mau_pin_order.txt
FLOW_IMAGE_INPUTS     := $(FLOW_ROOT)/flow/image.tcl

$(eval $(call flow_digest,1_synth,$(FLOW_SYNTH_INPUTS)))
$(eval $(call flow_digest,2_floorplan,$(FLOW_FLOORPLAN_INPUTS)))
$(eval $(call flow_digest,2_pdn,$(FLOW_PDN_INPUTS)))
$(eval $(call flow_digest,3_place,$(FLOW_PLACE_INPUTS)))
$(eval $(call flow_digest,3_place_image,$(FLOW_IMAGE_INPUTS)))

.PHONY: FORCE
FORCE:

$(FLOW_RESULTS)/1_synth.v: $(FLOW_DIGESTS)/1_synth.sha256
	rm -f $(FLOW_ORFS_RESULTS)/1_*
	$(call flow_run,1_synth,$(FLOW_ORFS) $(FLOW_ORFS_RESULTS)/1_2_yosys.v)
	cp $(FLOW_ORFS_RESULTS)/1_2_yosys.v $@
	cp $(FLOW_ORFS_REPORTS)/synth_stat.txt $(FLOW_REPORTS)/1_synth_stat.txt

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.v $(FLOW_DIGESTS)/2_floorplan.sha256
	$(call flow_run,2_floorplan,$(FLOW_OPENROAD) flow/floorplan.tcl)

$(FLOW_RESULTS)/2_pdn.odb: $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_DIGESTS)/2_pdn.sha256
	$(call flow_run,2_pdn,$(FLOW_OPENROAD) flow/pdn.tcl)

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_pdn.odb $(FLOW_DIGESTS)/3_place.sha256
	$(call flow_run,3_place,$(FLOW_OPENROAD) flow/place.tcl)

$(FLOW_RESULTS)/3_place.png: $(FLOW_RESULTS)/3_place.odb $(FLOW_DIGESTS)/3_place_image.sha256
	$(call flow_run,3_place_image,env QT_QPA_PLATFORM=offscreen $(FLOW_OPENROAD) flow/image.tcl)
