# ==========================================================================
# port_eco.mk
# Release 1.5 port fixes on the final layouts of release 1.4
# ==========================================================================

PORT_DESIGN ?= mau
PORT_BUILD  := $(FLOW_ROOT)/build/port/$(PORT_DESIGN)
PORT_PATCH  := $(FLOW_ROOT)/port_eco/rtl.patch

# Each configuration starts from its own final layout of release 1.4, and
# its RTL is that release's RTL with the port patch on top. The start's
# cells carry the names of the synthesis of the first layout, which every
# later change kept, so the parent nets of the new modules are looked up
# through that synthesis.
PORT_START     := $(FLOW_ROOT)/build/exit/$(PORT_DESIGN)/layout/mau/6_final.odb
PORT_OLD_SYNTH := $(FLOW_ROOT)/build/flow/mau/1_synth.v
ifeq ($(PORT_DESIGN),mau)
PORT_RTL_PARTS := $(FLOW_ROOT)/metal_eco/rtl.patch $(EXIT_PATCH) $(PORT_PATCH)
PORT_TB_PARTS  := $(EXIT_TB)
else ifeq ($(PORT_DESIGN),mau_eco)
PORT_RTL_PARTS := $(ECO_RTL_PATCH) $(FLOW_ROOT)/metal_eco/rtl.patch $(EXIT_PATCH) $(PORT_PATCH)
PORT_TB_PARTS  := $(ECO_TB_PATCH) $(FLOW_ROOT)/metal_eco/tb.patch $(EXIT_TB)
else
$(error PORT_DESIGN must be mau or mau_eco)
endif

PORT_RTL_PATCH := $(PORT_BUILD)/rtl.patch
PORT_TB_PATCH  := $(if $(strip $(PORT_TB_PARTS)),$(PORT_BUILD)/tb.patch,/dev/null)

PORT_FLOW    := $(PORT_BUILD)/layout
PORT_RESULTS := $(PORT_FLOW)/mau
PORT_REPORTS := $(PORT_FLOW)/reports
PORT_LOGS    := $(PORT_FLOW)/logs
PORT_DIGESTS := $(PORT_FLOW)/digests

PORT_ECO_VARS = ECO_BUILD=$(PORT_BUILD) ECO_RTL_PATCH=$(PORT_RTL_PATCH) ECO_TB_PATCH=$(PORT_TB_PATCH)

.PHONY: port-rtl port-synth port-layout port-final port-start

# --------------------------------------------------------------------------
# Patched copy and synthesis
# --------------------------------------------------------------------------

$(PORT_BUILD)/rtl.patch: FORCE
	@mkdir -p $(dir $@)
	@cat $(PORT_RTL_PARTS) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(PORT_BUILD)/tb.patch: FORCE
	@mkdir -p $(dir $@)
	@cat $(PORT_TB_PARTS) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

port-rtl: $(PORT_RTL_PATCH) $(filter-out /dev/null,$(PORT_TB_PATCH))
	$(MAKE) --no-print-directory eco-rtl $(PORT_ECO_VARS)

port-synth: port-rtl
	$(MAKE) --no-print-directory eco-synth $(PORT_ECO_VARS)

# --------------------------------------------------------------------------
# Layout
# --------------------------------------------------------------------------

PORT_OPENROAD = openroad -exit -no_init -threads $(ECO_LAYOUT_THREADS)
PORT_ENV      = MAU_ROOT=$(FLOW_ROOT) MAU_RESULTS=$(PORT_RESULTS) MAU_REPORTS=$(PORT_REPORTS) FLOW_HOME=$(FLOW_HOME) \
                ECO_START=$(PORT_START) ECO_SYNTH=$(PORT_BUILD)/flow/mau/1_synth.v ECO_THREADS=$(ECO_LAYOUT_THREADS) \
                PORT_OLD_SYNTH=$(PORT_OLD_SYNTH)
PORT_MODES   := func shift

define port_run
	@mkdir -p $(PORT_RESULTS) $(PORT_REPORTS) $(PORT_LOGS)
	@echo "port: $(PORT_DESIGN) $(1)"
	@cd $(FLOW_ROOT) && $(PORT_ENV) TMPDIR=/tmp /usr/bin/time -f '$(1) %e s, %M kB' -a -o $(PORT_LOGS)/stage_times.txt \
		$(2) > $(PORT_LOGS)/$(1).log 2>&1 || { tail -40 $(PORT_LOGS)/$(1).log; rm -f $@; exit 1; }
	@tail -1 $(PORT_LOGS)/stage_times.txt
endef

define port_digest
$(PORT_DIGESTS)/$(1).sha256: FORCE
	@mkdir -p $(PORT_DIGESTS)
	@cd $(FLOW_ROOT) && sha256sum $(patsubst $(FLOW_ROOT)/%,%,$(2)) > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi
endef

PORT_LAYOUT_INPUTS := $(PORT_START) $(basename $(PORT_START)).spef $(PORT_BUILD)/flow/mau/1_synth.v $(PORT_OLD_SYNTH) \
                      $(FLOW_SDC) $(addprefix $(FLOW_ROOT)/,port_eco/port_layout.tcl port_eco/port_patch.py \
                        metal_eco/wires.tcl \
                        eco/eco_extract.tcl flow/corners.tcl)
PORT_FINAL_INPUTS  := $(PORT_RESULTS)/5_eco.odb $(addprefix $(FLOW_ROOT)/flow/,finish.tcl corners.tcl density.tcl)

$(eval $(call port_digest,5_port,$(PORT_LAYOUT_INPUTS)))
$(eval $(call port_digest,6_final,$(PORT_FINAL_INPUTS)))
$(foreach mode,$(PORT_MODES),$(eval $(call port_digest,6_report_$(mode), \
  $(PORT_RESULTS)/6_final.odb $(PORT_RESULTS)/6_final.spef \
  $(FLOW_ROOT)/constraints/mau_$(mode).sdc $(FLOW_ROOT)/flow/finish.tcl $(FLOW_ROOT)/flow/corners.tcl)))

# The start layout is built by make exit-final and is never a
# prerequisite, so that nothing here rebuilds release 1.4.
$(PORT_DIGESTS)/5_port.sha256: | port-start $(PORT_BUILD)/flow/mau/1_synth.v
$(PORT_DIGESTS)/6_final.sha256: | $(PORT_RESULTS)/5_eco.odb
$(foreach mode,$(PORT_MODES),$(PORT_DIGESTS)/6_report_$(mode).sha256): | $(PORT_RESULTS)/6_final.spef

port-start:
	@for file in $(PORT_START) $(basename $(PORT_START)).spef $(PORT_OLD_SYNTH); do \
	  test -f $$file || { echo "port: $$file is missing, release 1.4 is built by make final and make exit-final"; exit 1; }; \
	done

port-layout: $(PORT_RESULTS)/5_eco.odb
port-final:  $(PORT_RESULTS)/6_final.gds $(PORT_RESULTS)/6_final.png \
             $(foreach mode,$(PORT_MODES),$(PORT_REPORTS)/6_final_$(mode).rpt)

# New cells, changed connections, held reroute and extraction
$(PORT_RESULTS)/5_eco.odb: $(PORT_DIGESTS)/5_port.sha256
	$(call port_run,5_port,$(PORT_OPENROAD) port_eco/port_layout.tcl)

# The frozen flow's finish stage. Its filler step fills the gaps that the
# layout stage left.
$(PORT_RESULTS)/6_final.odb: $(PORT_DIGESTS)/6_final.sha256
	$(call port_run,6_final,env QT_QPA_PLATFORM=offscreen $(PORT_OPENROAD) flow/finish.tcl)

$(addprefix $(PORT_RESULTS)/6_final.,def gds spef png): $(PORT_RESULTS)/6_final.odb
	@test -f $@ || { echo "port: $@ is missing, remove $< to write it again"; exit 1; }

$(PORT_REPORTS)/6_final_%.rpt: $(PORT_DIGESTS)/6_report_%.sha256
	$(call port_run,6_report_$*,env MAU_MODE=$* $(PORT_OPENROAD) flow/finish.tcl)

# The layout stage up to legalization, without routing, in a folder of its
# own laid out as sign-off's [vars] port expects, so that the edited
# netlist can be judged in minutes with
#   signoff run signoff/$(PORT_DESIGN).toml --only equiv,rtl -D port=$(PORT_BUILD)/placed --out DIR
PORT_PLACED := $(PORT_BUILD)/placed

.PHONY: port-placed
port-placed: port-start $(PORT_BUILD)/flow/mau/1_synth.v
	@mkdir -p $(PORT_PLACED)/layout/mau $(PORT_PLACED)/layout/logs $(PORT_PLACED)/layout/reports $(PORT_PLACED)/flow/mau
	@echo "port: $(PORT_DESIGN) placed"
	@cd $(FLOW_ROOT) && $(PORT_ENV) MAU_RESULTS=$(PORT_PLACED)/layout/mau MAU_REPORTS=$(PORT_PLACED)/layout/reports \
		PORT_STOP=placed TMPDIR=/tmp $(PORT_OPENROAD) port_eco/port_layout.tcl > $(PORT_PLACED)/layout/logs/5_port.log 2>&1 \
		|| { tail -40 $(PORT_PLACED)/layout/logs/5_port.log; exit 1; }
	@ln -sfn 5_port_placed.odb $(PORT_PLACED)/layout/mau/6_final.odb
	@ln -sfn $(PORT_BUILD)/flow/mau/1_synth.v $(PORT_PLACED)/flow/mau/1_synth.v
	@grep '^port:' $(PORT_PLACED)/layout/logs/5_port.log

# The name check of the patch must refuse release 1.4's own synthesis, whose
# generated names differ from the layout's
.PHONY: port-names-fails
port-names-fails:
	@test -f $(PORT_RESULTS)/5_port_start.netlist || { echo "port: no start netlist, make port-layout writes it"; exit 1; }
	@if python3 $(FLOW_ROOT)/port_eco/port_names.py u_scheduler u_apb_bridge \
	     --old-synth $(FLOW_ROOT)/build/exit/$(PORT_DESIGN)/flow/mau/1_synth.v --layout $(PORT_RESULTS)/5_port_start.netlist; then \
	  echo "port-names-fails: FAIL, release 1.4's synthesis was taken"; exit 1; \
	else \
	  echo "port-names-fails: PASS, release 1.4's synthesis is refused"; \
	fi

# --------------------------------------------------------------------------
# Checks of the port change
# --------------------------------------------------------------------------

# The checks of the exit change, on this change's layout and RTL with
# release 1.4's layout as the reference. The port bench's fault cases must
# fail on release 1.4's RTL.
PORT_CHECK_VARS = EXIT_DESIGN=$(PORT_DESIGN) EXIT_BUILD=$(PORT_BUILD) EXIT_START=$(PORT_START) \
                  EXIT_CHANGED=$(PORT_RESULTS)/5_port_changed.txt \
                  EXIT_TIMING=build/checks/exit_timing_port_$(PORT_DESIGN) \
                  EXIT_CHANGES=build/checks/changes_port_$(PORT_DESIGN) \
                  EXIT_SLACK=build/checks/slack_port_$(PORT_DESIGN) \
                  EXIT_FAILS=ports-fails PORTS_OLD_RTL=build/exit/$(PORT_DESIGN)/rtl \
                  PORTS_RTL=$(PORT_BUILD)/rtl PORTS_WORK=build/checks/ports_$(PORT_DESIGN)

.PHONY: signoff-port port-checks

signoff-port:
	$(MAKE) --no-print-directory port-synth
	$(MAKE) --no-print-directory port-final
	$(MAKE) --no-print-directory port-checks

port-checks:
	$(MAKE) --no-print-directory port-names-fails
	$(MAKE) --no-print-directory signoff-exit-checks $(PORT_CHECK_VARS)
