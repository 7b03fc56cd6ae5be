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

.PHONY: scan-sim reset-xprop bank-gate bank-gate-fails macro-window slvt-share utilization

scan-sim:
	SCAN_CHAINS=$(SCAN_CHAINS) bash scripts/scan_shift_sim.sh $(if $(SCAN_NETLIST),$(SCAN_NETLIST) $(SCAN_CHAINS))

reset-xprop:
	bash scripts/reset_xprop.sh $(XPROP_RTL)

# Clock gates of the macros and bank registers
GATE_RTL ?= rtl

bank-gate:
	bash scripts/bank_gate_sim.sh $(GATE_RTL)

# The read register of the first gated RTL reset its hold flag, so a word
# loaded at a one-edge reset stayed in the lane. The check must fail on it.
bank-gate-fails:
	rm -rf build/checks/bank_gate_bad && mkdir -p build/checks/bank_gate_bad
	cp rtl/mau_clock_gate.sv build/checks/bank_gate_bad/
	cp tests/cases/bank_gate_reset_hold.sv build/checks/bank_gate_bad/mau_operand_bank.sv
	! bash scripts/bank_gate_sim.sh build/checks/bank_gate_bad

macro-window:
	bash scripts/macro_window_sim.sh $(GATE_RTL)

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
