# ==========================================================================
# checks.mk
# Scan, reset, flavour and utilization checks
# ==========================================================================

CHECKS_OPENROAD := openroad -exit -no_init -threads 4

# With no netlist given, one is written from the placed database
SCAN_NETLIST ?=
SCAN_CHAINS  ?= $(FLOW_RESULTS)/3_place.scan
XPROP_RTL    ?= rtl
SLVT_DB      ?= $(FLOW_RESULTS)/3_place.odb
FLOORPLAN_DB ?= $(FLOW_RESULTS)/2_floorplan.odb

.PHONY: scan-sim reset-xprop slvt-share utilization

scan-sim:
	SCAN_CHAINS=$(SCAN_CHAINS) bash scripts/scan_shift_sim.sh $(if $(SCAN_NETLIST),$(SCAN_NETLIST) $(SCAN_CHAINS))

reset-xprop:
	bash scripts/reset_xprop.sh $(XPROP_RTL)

slvt-share:
	MAU_DB=$(SLVT_DB) $(CHECKS_OPENROAD) scripts/slvt_share.tcl

utilization:
	MAU_DB=$(FLOORPLAN_DB) $(CHECKS_OPENROAD) scripts/check_utilization.tcl

# Static drop by layer group, on the database and power of a sign-off run
IR_DB      ?= $(FLOW_RESULTS)/6_final.odb
IR_SIGNOFF ?= build/signoff/mau
IR_OUT     ?= build/ir_layers

.PHONY: ir-layers

ir-layers:
	MAU_DB=$(IR_DB) MAU_SIGNOFF=$(IR_SIGNOFF) MAU_IR_OUT=$(IR_OUT) \
	  $(CHECKS_OPENROAD) scripts/ir_layers.tcl
