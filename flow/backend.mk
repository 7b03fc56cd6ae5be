# ==========================================================================
# backend.mk
# Clock tree to final layout of mau
# ==========================================================================

# Included after flow.mk, whose directories, flow_run, flow_digest and
# FLOW_OPENROAD it uses.

BACK_MODES := func shift

# --------------------------------------------------------------------------
# Digests
# --------------------------------------------------------------------------

# The digests cover the previous database as well as the scripts, so that a
# stage is redone when the database it reads changes and not for its date.
# The database is an order-only prerequisite of its digest, which makes it
# up to date before it is read.
BACK_CTS_INPUTS   := $(FLOW_RESULTS)/3_place.odb $(FLOW_SDC) $(addprefix $(FLOW_ROOT)/flow/,cts.tcl corners.tcl)
BACK_ROUTE_INPUTS := $(FLOW_RESULTS)/4_cts.odb $(FLOW_SDC) $(addprefix $(FLOW_ROOT)/flow/,route.tcl corners.tcl)
BACK_ECO_INPUTS   := $(FLOW_RESULTS)/5_route.odb $(FLOW_SDC) $(addprefix $(FLOW_ROOT)/flow/,eco.tcl corners.tcl)
BACK_FINAL_INPUTS := $(FLOW_RESULTS)/5_eco.odb $(addprefix $(FLOW_ROOT)/flow/,finish.tcl corners.tcl density.tcl)

$(eval $(call flow_digest,4_cts,$(BACK_CTS_INPUTS)))
$(eval $(call flow_digest,5_route,$(BACK_ROUTE_INPUTS)))
$(eval $(call flow_digest,5_eco,$(BACK_ECO_INPUTS)))
$(eval $(call flow_digest,6_final,$(BACK_FINAL_INPUTS)))

$(FLOW_DIGESTS)/4_cts.sha256:   | $(FLOW_RESULTS)/3_place.odb
$(FLOW_DIGESTS)/5_route.sha256: | $(FLOW_RESULTS)/4_cts.odb
$(FLOW_DIGESTS)/5_eco.sha256:   | $(FLOW_RESULTS)/5_route.odb
$(FLOW_DIGESTS)/6_final.sha256: | $(FLOW_RESULTS)/5_eco.odb

$(foreach mode,$(BACK_MODES),$(eval $(call flow_digest,6_report_$(mode), \
  $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.spef \
  $(FLOW_ROOT)/constraints/mau_$(mode).sdc $(FLOW_ROOT)/flow/finish.tcl $(FLOW_ROOT)/flow/corners.tcl)))
$(foreach mode,$(BACK_MODES),$(FLOW_DIGESTS)/6_report_$(mode).sha256): | $(FLOW_RESULTS)/6_final.spef

# --------------------------------------------------------------------------
# Stages
# --------------------------------------------------------------------------

.PHONY: cts route eco final check-clocks

cts:   $(FLOW_RESULTS)/4_cts.odb
route: $(FLOW_RESULTS)/5_route.odb
eco:   $(FLOW_RESULTS)/5_eco.odb
final: $(FLOW_RESULTS)/6_final.gds $(FLOW_RESULTS)/6_final.png \
       $(foreach mode,$(BACK_MODES),$(FLOW_REPORTS)/6_final_$(mode).rpt)

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_DIGESTS)/4_cts.sha256
	$(call flow_run,4_cts,$(FLOW_OPENROAD) flow/cts.tcl)

$(FLOW_RESULTS)/5_route.odb: $(FLOW_DIGESTS)/5_route.sha256
	$(call flow_run,5_route,$(FLOW_OPENROAD) flow/route.tcl)

# Slew misses on the extracted wires are repaired on the routed database.
$(FLOW_RESULTS)/5_eco.odb: $(FLOW_DIGESTS)/5_eco.sha256
	$(call flow_run,5_eco,$(FLOW_OPENROAD) flow/eco.tcl)

# One session writes the database, DEF, GDS, SPEF and picture.
$(FLOW_RESULTS)/6_final.odb: $(FLOW_DIGESTS)/6_final.sha256
	$(call flow_run,6_final,env QT_QPA_PLATFORM=offscreen $(FLOW_OPENROAD) flow/finish.tcl)

$(addprefix $(FLOW_RESULTS)/6_final.,def gds spef png): $(FLOW_RESULTS)/6_final.odb
	@test -f $@ || { echo "backend: $@ is missing, remove $< to write it again"; exit 1; }

$(FLOW_REPORTS)/6_final_%.rpt: $(FLOW_DIGESTS)/6_report_%.sha256
	$(call flow_run,6_report_$*,env MAU_MODE=$* $(FLOW_OPENROAD) flow/finish.tcl)

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

# Another final layout, such as the late change's, is given by CLOCK_DB.
CLOCK_DB     ?= $(FLOW_RESULTS)/6_final.odb
CLOCK_REPORT ?= $(FLOW_REPORTS)/6_final_clock.rpt

check-clocks: $(basename $(CLOCK_DB)).spef
	@mkdir -p $(dir $(CLOCK_REPORT))
	set -o pipefail; cd $(FLOW_ROOT) && $(FLOW_ENV) MAU_DB=$(CLOCK_DB) \
		$(FLOW_OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(CLOCK_REPORT)
