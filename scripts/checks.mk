# ==========================================================================
# checks.mk
# Scan, reset, flavour and utilization checks
# ==========================================================================

CHECKS_OPENROAD := openroad -exit -no_init -threads 4

# With no netlist given, one is written from the placed database
SCAN_NETLIST ?=
SCAN_CHAINS  ?= build/flow/mau/3_place.scan
XPROP_RTL    ?= rtl
SLVT_DB      ?= build/flow/mau/3_place.odb
FLOORPLAN_DB ?= build/flow/mau/2_floorplan.odb

.PHONY: scan-sim reset-xprop slvt-share utilization

scan-sim:
	bash scripts/scan_shift_sim.sh $(if $(SCAN_NETLIST),$(SCAN_NETLIST) $(SCAN_CHAINS))

reset-xprop:
	bash scripts/reset_xprop.sh $(XPROP_RTL)

slvt-share:
	MAU_DB=$(SLVT_DB) $(CHECKS_OPENROAD) scripts/slvt_share.tcl

utilization:
	MAU_DB=$(FLOORPLAN_DB) $(CHECKS_OPENROAD) scripts/check_utilization.tcl
