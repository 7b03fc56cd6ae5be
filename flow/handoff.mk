# ==========================================================================
# handoff.mk
# Hand-off views of a final layout
# ==========================================================================

# Included after flow.mk and backend.mk, whose FLOW_* directories and FORCE
# it uses. The rules read the final database and the files beside it and
# never name them as prerequisites, so a given database is taken as it is
# and the flow is not run from here. `make final` comes first.

HANDOFF_DESIGN  ?= mau
HANDOFF_DB      ?= $(FLOW_RESULTS)/6_final.odb
HANDOFF_RESULTS ?= $(patsubst %/,%,$(dir $(HANDOFF_DB)))
HANDOFF_DIR     ?= $(FLOW_BUILD)/handoff/$(HANDOFF_DESIGN)
HANDOFF_WORK    ?= $(dir $(abspath $(HANDOFF_DIR)))work/$(HANDOFF_DESIGN)
HANDOFF_VIEWS   ?= $(FLOW_ROOT)/views/$(HANDOFF_DESIGN)

# Constraints of each mode, with % for the mode's name
HANDOFF_SDC     ?= $(FLOW_ROOT)/constraints/mau_%.sdc

HANDOFF_MODES   := func shift
HANDOFF_CORNERS := ss tt ff

# --------------------------------------------------------------------------
# Files
# --------------------------------------------------------------------------

handoff_db      := $(abspath $(HANDOFF_DB))
handoff_final   := $(abspath $(HANDOFF_RESULTS))/$(basename $(notdir $(HANDOFF_DB)))
handoff_out     := $(abspath $(HANDOFF_DIR))/$(HANDOFF_DESIGN)
handoff_work    := $(abspath $(HANDOFF_WORK))
handoff_digests := $(handoff_work)/digests
handoff_logs    := $(handoff_work)/logs

handoff_abstract   := $(handoff_out).lef $(handoff_out).v $(handoff_out)_pg.v
handoff_pin_order  := $(handoff_out)_pin_order.txt
handoff_macros     := $(handoff_out)_macros.txt
handoff_sdcs       := $(foreach mode,$(HANDOFF_MODES),$(handoff_out)_$(mode).sdc)
handoff_spefs      := $(foreach corner,$(HANDOFF_CORNERS),$(handoff_out)_$(corner).spef)
handoff_models     := $(foreach corner,$(HANDOFF_CORNERS),$(handoff_out)_$(corner).lib)
handoff_model_sdc  := $(handoff_work)/$(HANDOFF_DESIGN)_func_model.sdc
handoff_views      := $(handoff_out).lef $(handoff_models) $(handoff_pin_order)

HANDOFF_OPENROAD := openroad -exit -no_init -threads 4

HANDOFF_ENV = MAU_ROOT=$(FLOW_ROOT) FLOW_HOME=$(FLOW_HOME) HANDOFF_DESIGN=$(HANDOFF_DESIGN) \
	HANDOFF_DB=$(handoff_db) HANDOFF_DIR=$(abspath $(HANDOFF_DIR))

# --------------------------------------------------------------------------
# Digests
# --------------------------------------------------------------------------

# As in the flow, an output is redone when the content of its inputs
# changes. Files are hashed under their own names, without their folders,
# so that a database moved or linked elsewhere gives the same digest. The
# third argument lists the digests and built files to bring up to date
# before hashing. The final database is never among them.
define handoff_digest
$(handoff_digests)/$(1).sha256: FORCE $(3)
	@mkdir -p $(handoff_digests)
	@set -o pipefail; sha256sum $(2) | sed 's|  .*/|  |' > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi
endef

$(eval $(call handoff_digest,odb,$(handoff_db)))
$(eval $(call handoff_digest,spef,$(handoff_final).spef))
$(eval $(call handoff_digest,gds,$(handoff_final).gds))

$(eval $(call handoff_digest,abstract, \
  $(handoff_digests)/odb.sha256 $(FLOW_ROOT)/flow/handoff.tcl, \
  $(handoff_digests)/odb.sha256))

$(eval $(call handoff_digest,pin_order, \
  $(handoff_digests)/odb.sha256 $(FLOW_ROOT)/flow/pin_order.tcl, \
  $(handoff_digests)/odb.sha256))

$(eval $(call handoff_digest,macros, \
  $(handoff_digests)/odb.sha256 $(FLOW_ROOT)/flow/macro_placement.tcl, \
  $(handoff_digests)/odb.sha256))

$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_digest,sdc_$(mode), \
  $(handoff_digests)/odb.sha256 $(handoff_digests)/spef.sha256 $(subst %,$(mode),$(HANDOFF_SDC)) \
  $(FLOW_ROOT)/flow/handoff_sdc.tcl $(FLOW_ROOT)/flow/corners.tcl, \
  $(handoff_digests)/odb.sha256 $(handoff_digests)/spef.sha256)))

$(eval $(call handoff_digest,spef_views, \
  $(handoff_digests)/spef.sha256 $(FLOW_ROOT)/flow/handoff.mk, \
  $(handoff_digests)/spef.sha256))

$(eval $(call handoff_digest,model_sdc, \
  $(handoff_out)_func.sdc $(FLOW_ROOT)/flow/handoff.mk, \
  $(handoff_out)_func.sdc))

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_digest,model_$(corner), \
  $(handoff_digests)/odb.sha256 $(handoff_out)_$(corner).spef $(handoff_model_sdc) \
  $(FLOW_ROOT)/flow/timing_model.tcl, \
  $(handoff_digests)/odb.sha256 $(handoff_out)_$(corner).spef $(handoff_model_sdc))))

# --------------------------------------------------------------------------
# Runs
# --------------------------------------------------------------------------

# Each run logs its own time. A failed run shows its last lines and removes
# every file that it writes.
define handoff_run
	@mkdir -p $(abspath $(HANDOFF_DIR)) $(handoff_logs)
	@echo "handoff: $(1)"
	@cd $(FLOW_ROOT) && $(HANDOFF_ENV) $(3) TMPDIR=/tmp \
		/usr/bin/time -f '$(1) %e s, %M kB' -a -o $(handoff_logs)/run_times.txt \
		$(HANDOFF_OPENROAD) $(2) > $(handoff_logs)/$(1).log 2>&1 \
		|| { tail -40 $(handoff_logs)/$(1).log; rm -f $(4); exit 1; }
	@tail -1 $(handoff_logs)/run_times.txt
endef

# --------------------------------------------------------------------------
# Views
# --------------------------------------------------------------------------

.PHONY: handoff handoff-outline handoff-views

handoff: $(handoff_abstract) $(handoff_pin_order) $(handoff_macros) $(handoff_sdcs) $(handoff_spefs) \
         $(handoff_models) $(handoff_out).gds

# The views that make check-release compares, without extraction or models
handoff-outline: $(handoff_abstract) $(handoff_pin_order) $(handoff_macros)

# make check-release fails on a view older than its database, so the three
# views that it reads are written again after a database that was rewritten
# with the same content.
$(handoff_abstract) &: $(handoff_digests)/abstract.sha256 $(handoff_db)
	$(call handoff_run,abstract,flow/handoff.tcl,,$(handoff_abstract))

$(handoff_pin_order): $(handoff_digests)/pin_order.sha256 $(handoff_db)
	$(call handoff_run,pin_order,flow/pin_order.tcl,,$@)

# Compared with releases 1.0 and 1.1 by make check-release and never copied
# to views/
$(handoff_macros): $(handoff_digests)/macros.sha256 $(handoff_db)
	$(call handoff_run,macros,flow/macro_placement.tcl,,$@)

$(handoff_sdcs): sdc_env = HANDOFF_MODE=$* HANDOFF_SDC=$(subst %,$*,$(HANDOFF_SDC)) HANDOFF_SPEF=$(handoff_final).spef
$(handoff_sdcs): $(handoff_out)_%.sdc: $(handoff_digests)/sdc_%.sha256
	$(call handoff_run,sdc_$*,flow/handoff_sdc.tcl,$(sdc_env),$@)

# Extraction runs once, with the platform's one set of rules, so every
# corner's file holds the same parasitics and says so in its header.
$(handoff_spefs): $(handoff_out)_%.spef: $(handoff_digests)/spef_views.sha256
	@mkdir -p $(abspath $(HANDOFF_DIR))
	@echo "handoff: $(notdir $@)"
	@{ echo "// Generated by make handoff (flow/handoff.mk) from $(notdir $(handoff_final)).spef; do not edit"; \
	  echo "// Extracted once by flow/finish.tcl with the platform's rcx_patterns.rules (model 0), the only"; \
	  echo "// extraction rules of the kit. The ss, tt and ff files hold the same parasitics."; \
	  cat $(handoff_final).spef; } > $@.new && mv -f $@.new $@

$(handoff_out).gds: $(handoff_digests)/gds.sha256
	@mkdir -p $(abspath $(HANDOFF_DIR))
	@echo "handoff: $(notdir $@)"
	@cp $(handoff_final).gds $@.new && mv -f $@.new $@

# The timing models read this copy of the resolved functional constraints
# without set_driving_cell, because write_timing_model adds the clock port's
# driving cell to every arc.
$(handoff_model_sdc): $(handoff_digests)/model_sdc.sha256
	@mkdir -p $(handoff_work)
	@echo "handoff: $(notdir $@)"
	@sed '/^set_driving_cell /d' $(handoff_out)_func.sdc > $@.new && mv -f $@.new $@

$(handoff_models): model_env = HANDOFF_CORNER=$* HANDOFF_SPEF=$(handoff_out)_$*.spef HANDOFF_MODEL_SDC=$(handoff_model_sdc)
$(handoff_models): $(handoff_out)_%.lib: $(handoff_digests)/model_%.sha256
	$(call handoff_run,model_$*,flow/timing_model.tcl,$(model_env),$@)

# Views for the repository, compared with the built ones at sign-off once
# they are committed
handoff-views: $(handoff_views)
	mkdir -p $(HANDOFF_VIEWS)
	cp $(handoff_views) $(HANDOFF_VIEWS)/
