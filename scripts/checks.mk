# ==========================================================================
# checks.mk
# Scan, reset, flavour, utilization and release checks
# ==========================================================================

CHECKS_OPENROAD := openroad -exit -no_init -threads 4

# With no netlist given, one is written from the placed database
SCAN_NETLIST ?=
SCAN_CHAINS  ?= $(FLOW_RESULTS)/3_place.scan
XPROP_RTL    ?= rtl
SLVT_DB      ?= $(FLOW_RESULTS)/3_place.odb
FLOORPLAN_DB ?= $(FLOW_RESULTS)/2_floorplan.odb

.PHONY: scan-sim reset-xprop bank-gate bank-gate-fails bank-gate-grant-fails macro-window macro-window-fails slvt-share utilization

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

# Design file and bench folder of the RTL under test, and the work folder,
# whose name with _bad appended is the failing run's
MACRO_WINDOW_DESIGN ?= design.json
MACRO_WINDOW_TB     ?= tb
MACRO_WINDOW_WORK   ?= build/checks/macro_window
MACRO_WINDOW_ENV     = MACRO_WINDOW_DESIGN=$(MACRO_WINDOW_DESIGN) MACRO_WINDOW_TB=$(MACRO_WINDOW_TB)

# The late change's bank without its grant term loads every read, which
# the check must find against the granted reference.
bank-gate-grant-fails:
	rm -rf build/checks/bank_gate_grant_bad && mkdir -p build/checks/bank_gate_grant_bad
	cp build/port/mau_eco/rtl/mau_clock_gate.sv build/checks/bank_gate_grant_bad/
	sed 's/macro_enable && !macro_write && read_grant;/macro_enable \&\& !macro_write;/' \
	  build/port/mau_eco/rtl/mau_operand_bank.sv > build/checks/bank_gate_grant_bad/mau_operand_bank.sv
	! cmp -s build/port/mau_eco/rtl/mau_operand_bank.sv build/checks/bank_gate_grant_bad/mau_operand_bank.sv
	set -o pipefail; ! BANK_GATE_WORK=build/checks/bank_gate_grant_bad/work bash scripts/bank_gate_sim.sh \
	  build/checks/bank_gate_grant_bad | tee build/checks/bank_gate_grant_bad/check.log
	grep -q 'BANK GATE FAIL' build/checks/bank_gate_grant_bad/check.log
	@echo "PASS  bank-gate-grant-fails: the bank without its grant term fails the check"

macro-window:
	$(MACRO_WINDOW_ENV) MACRO_WINDOW_WORK=$(MACRO_WINDOW_WORK) bash scripts/macro_window_sim.sh $(GATE_RTL)

# With the read data inverted half a cycle after each read edge, before any
# register can take them, the workload run must fail. Only that run's own
# failure counts, since a missing file or a failed build also ends the
# script with an error.
macro-window-fails:
	out=$$($(MACRO_WINDOW_ENV) MACRO_WINDOW_PS=625 MACRO_WINDOW_RUNS=+test=workload MACRO_WINDOW_WORK=$(MACRO_WINDOW_WORK)_bad \
	  bash scripts/macro_window_sim.sh $(GATE_RTL)); status=$$?; \
	echo "$$out"; \
	if [ $$status -eq 0 ] || ! echo "$$out" | grep -q '^fail  workload '; then \
	  echo "FAIL  macro-window-fails: the workload run did not fail with read data valid for half a cycle"; exit 1; \
	fi; \
	echo "PASS  macro-window-fails: the workload run fails with read data valid for half a cycle"

slvt-share:
	MAU_DB=$(SLVT_DB) $(CHECKS_OPENROAD) scripts/slvt_share.tcl

utilization:
	MAU_DB=$(FLOORPLAN_DB) $(CHECKS_OPENROAD) scripts/check_utilization.tcl

# Macro enables of release 1.2 through their test-mode gates: timed in func,
# a constant 0 in shift
ENABLE_DB ?= $(METAL_RESULTS)/6_final.odb
ENABLE_REPORTS ?= $(METAL_REPORTS)

.PHONY: enable-paths enable-paths-fails

enable-paths:
	status=0; \
	for mode in func shift; do \
	  MAU_ROOT=$(FLOW_ROOT) FLOW_HOME=$(FLOW_HOME) MAU_DB=$(ENABLE_DB) MAU_MODE=$$mode \
	    MAU_REPORT=$(ENABLE_REPORTS)/6_final_enables_$$mode.rpt $(CHECKS_OPENROAD) scripts/enable_paths.tcl || status=1; \
	done; \
	exit $$status

# Release 1.1's final layout of mau has no test-mode gates, so both modes
# must fail on it, and each report must mark all 24 pins.
enable-paths-fails:
	mkdir -p build/checks/enable_paths_bad
	! $(MAKE) --no-print-directory enable-paths ENABLE_DB=$(FLOW_RESULTS)/6_final.odb \
	  ENABLE_REPORTS=build/checks/enable_paths_bad
	test "$$(grep -c ' FAIL$$' build/checks/enable_paths_bad/6_final_enables_func.rpt)" = 24
	test "$$(grep -c ' FAIL$$' build/checks/enable_paths_bad/6_final_enables_shift.rpt)" = 24
	@echo "PASS  enable-paths-fails: every enable pin of release 1.1 fails in both modes"

# Static drop by layer group, on the database and power of a sign-off run
IR_DB      ?= $(FLOW_RESULTS)/6_final.odb
IR_SIGNOFF ?= build/signoff/mau
IR_OUT     ?= build/ir_layers

.PHONY: ir-layers

ir-layers:
	MAU_DB=$(IR_DB) MAU_SIGNOFF=$(IR_SIGNOFF) MAU_IR_OUT=$(IR_OUT) \
	  $(CHECKS_OPENROAD) scripts/ir_layers.tcl

# --------------------------------------------------------------------------
# Release comparison
# --------------------------------------------------------------------------

# RELEASE_DB is the database the built views were written from. mau_eco
# must pass its own, because the default is that of mau.
RELEASE_DESIGN    ?= mau
RELEASE_BUILT     ?= $(FLOW_BUILD)/handoff/$(RELEASE_DESIGN)
RELEASE_DB        ?= $(FLOW_RESULTS)/6_final.odb
RELEASE_REFERENCE ?= views/release_1.0 views/release_1.1 views/release_1.2 views/release_1.3 views/release_1.4
RELEASE_FAULT     := build/release_fault
RELEASE_STALE     := build/release_stale

.PHONY: check-release check-release-fails check-release-stale-fails

# A view older than the database fails even if its content is right,
# because handoff-views alone leaves an earlier layout's macro file in place.
# make handoff writes the three views again after a newer database, even one
# rewritten with the same content.
check-release:
	$(PYTHON) scripts/compare_release.py --database $(RELEASE_DB) \
	  $(RELEASE_DESIGN) $(RELEASE_BUILT) $(RELEASE_REFERENCE)

# Release 1.0's views of mau with the clk pin moved one M5 track (0.048 um)
# east. The comparison must fail and name the moved rectangle, so a crash or
# a parse error does not count.
check-release-fails:
	rm -rf $(RELEASE_FAULT) && mkdir -p $(RELEASE_FAULT)
	cp views/release_1.0/mau.lef views/release_1.0/mau_pin_order.txt views/release_1.0/mau_macros.txt $(RELEASE_FAULT)/
	sed -i '/^  PIN clk$$/,/^  END clk$$/s/RECT  131.568 0 131.592 0.24 ;/RECT  131.616 0 131.64 0.24 ;/' $(RELEASE_FAULT)/mau.lef
	! cmp -s views/release_1.0/mau.lef $(RELEASE_FAULT)/mau.lef
	set -o pipefail; ! $(PYTHON) scripts/compare_release.py mau $(RELEASE_FAULT) views/release_1.0 views/release_1.1 \
	  | tee $(RELEASE_FAULT)/compare.log
	grep -q '^  mau.lef: PIN clk has M5 131.616 0 131.64 0.24, not in release 1.0$$' $(RELEASE_FAULT)/compare.log
	grep -q '^  mau.lef: PIN clk lacks M5 131.568 0 131.592 0.24 of release 1.0$$' $(RELEASE_FAULT)/compare.log
	grep -q '^  mau.lef: PIN clk has M5 131.616 0 131.64 0.24, not in release 1.1$$' $(RELEASE_FAULT)/compare.log
	@echo "PASS  check-release-fails: compare_release fails on clk moved one track"

# Release 1.1's views of mau, whose macro file is an hour older than an
# empty stand-in database and the other two an hour newer. Only the date is
# read from the database, so the target runs before any flow stage, as in CI.
check-release-stale-fails:
	rm -rf $(RELEASE_STALE) && mkdir -p $(RELEASE_STALE)
	cp views/release_1.1/mau.lef views/release_1.1/mau_pin_order.txt views/release_1.1/mau_macros.txt $(RELEASE_STALE)/
	touch -d '2026-01-05 10:00:00' $(RELEASE_STALE)/6_final.odb
	touch -d '2026-01-05 11:00:00' $(RELEASE_STALE)/mau.lef $(RELEASE_STALE)/mau_pin_order.txt
	touch -d '2026-01-05 09:00:00' $(RELEASE_STALE)/mau_macros.txt
	set -o pipefail; ! $(PYTHON) scripts/compare_release.py --database $(RELEASE_STALE)/6_final.odb \
	  mau $(RELEASE_STALE) $(RELEASE_REFERENCE) | tee $(RELEASE_STALE)/compare.log
	grep -q '^  mau_macros.txt: written 2026-01-05 09:00:00, before the database of 2026-01-05 10:00:00$$' \
	  $(RELEASE_STALE)/compare.log
	grep -q '^FAIL  compare_release: mau not compared, 1 built view missing or older than $(RELEASE_STALE)/6_final.odb$$' \
	  $(RELEASE_STALE)/compare.log
	@echo "PASS  check-release-stale-fails: compare_release fails on a macro file older than its database"

# --------------------------------------------------------------------------
# Mask and net changes
# --------------------------------------------------------------------------

# Final layouts compared, without suffix, and the masks expected to change
# (empty: not checked)
CHANGES_OLD   ?= $(FLOW_RESULTS)/6_final
CHANGES_NEW   ?= $(METAL_RESULTS)/6_final
CHANGES_OUT   ?= build/checks/changes
CHANGES_MASKS ?=
CHANGES_NETS  ?=

.PHONY: mask-changes mask-changes-fails net-changes net-changes-fails

mask-changes:
	mkdir -p $(CHANGES_OUT)
	$(PYTHON) scripts/mask_changes.py $(CHANGES_OLD).gds $(CHANGES_NEW).gds \
	  --report $(CHANGES_OUT)/mask_changes.rpt $(if $(CHANGES_MASKS),--expect $(CHANGES_MASKS))

# The metal change expected to touch M9 alone, which the frozen table keeps
# whole. The check must fail with its own verdict, naming M9 and the masks
# that did change, so that a missing file or a read error does not count.
mask-changes-fails:
	mkdir -p $(CHANGES_OUT)
	status=0; $(PYTHON) scripts/mask_changes.py $(CHANGES_OLD).gds $(CHANGES_NEW).gds --expect M9 \
	  > $(CHANGES_OUT)/mask_changes_bad.log || status=$$?; \
	cat $(CHANGES_OUT)/mask_changes_bad.log; test $$status -eq 1
	grep -qx '  expected, not changed: M9' $(CHANGES_OUT)/mask_changes_bad.log
	grep -q '^  changed, not expected: ' $(CHANGES_OUT)/mask_changes_bad.log
	@echo "PASS  mask-changes-fails: mask_changes fails on an expected set that leaves out the changed masks"

net-changes:
	$(PYTHON) scripts/net_changes.py $(CHANGES_OLD).odb $(CHANGES_NEW).odb --work $(CHANGES_OUT)/nets \
	  --report $(CHANGES_OUT)/net_changes.rpt $(if $(CHANGES_NETS),--expect-file $(CHANGES_NETS))

# The metal change with no net expected to change must fail and name the
# rerouted nets.
net-changes-fails:
	mkdir -p $(CHANGES_OUT)
	status=0; $(PYTHON) scripts/net_changes.py $(CHANGES_OLD).odb $(CHANGES_NEW).odb --work $(CHANGES_OUT)/nets \
	  --report $(CHANGES_OUT)/net_changes_bad.rpt --expect-file /dev/null \
	  > $(CHANGES_OUT)/net_changes_bad.log || status=$$?; \
	cat $(CHANGES_OUT)/net_changes_bad.log; test $$status -eq 1
	grep -q '^  changed, not expected: ' $(CHANGES_OUT)/net_changes_bad.rpt
	@echo "PASS  net-changes-fails: net_changes fails with no net expected to change"

# --------------------------------------------------------------------------
# Scan map
# --------------------------------------------------------------------------

# Every chain position of a final layout with its register and polarity,
# and a mark on the positions that can hold a bank word after functional
# use (interface specification, sections 7.4 and 8.1). Position p is the
# shift cycle at which the bit appears on scan_out, 0 nearest scan_out. The
# netlist is written from the database as scan-sim writes it.
SCAN_MAP_DB       ?= build/metal/mau/layout/mau/6_final.odb
SCAN_MAP_OUT      ?= build/checks/scan_map_mau
SCAN_MAP_DESIGN   ?= $(if $(findstring /mau_eco/,$(SCAN_MAP_DB)),mau_eco,mau)
SCAN_MAP_CUT      := build/checks/scan_map_cut
# Flop whose scan input the failing run leaves open, which cuts its chain
SCAN_MAP_CUT_FLOP := u_load_store/rsp_data\[0\]\$$_DFF_P_

# Netlist $(2)/mau_6_final.v of database $(1)
scan_map_netlist = echo "scan_map: writing $(2)/mau_6_final.v from $(1)" && mkdir -p $(2) && test -f $(1) && \
  printf 'read_db %s\nwrite_verilog %s\n' $(1) $(2)/mau_6_final.v > $(2)/write_verilog.tcl && \
  $(CHECKS_OPENROAD) $(2)/write_verilog.tcl > $(2)/write_verilog.log 2>&1 && test -s $(2)/mau_6_final.v \
  || { echo "FAIL  scan_map: no netlist from $(1), see $(2)/write_verilog.log"; exit 1; }

.PHONY: scan-map scan-map-fails

scan-map:
	@$(call scan_map_netlist,$(SCAN_MAP_DB),$(SCAN_MAP_OUT))
	$(PYTHON) scripts/scan_map.py $(SCAN_MAP_OUT)/mau_6_final.v --design $(SCAN_MAP_DESIGN) \
	  --database $(SCAN_MAP_DB) --report $(SCAN_MAP_OUT)/scan_map.rpt --csv $(SCAN_MAP_OUT)/scan_map.csv \
	  --producer 'make scan-map SCAN_MAP_DB=$(SCAN_MAP_DB) SCAN_MAP_OUT=$(SCAN_MAP_OUT)'

# The same netlist with one scan input left open, so one chain ends before
# its scan_in. The map must fail with its own verdict and name the break,
# so that a missing file or a read error does not count.
scan-map-fails:
	rm -rf $(SCAN_MAP_CUT) && mkdir -p $(SCAN_MAP_CUT)
	@$(call scan_map_netlist,$(SCAN_MAP_DB),$(SCAN_MAP_CUT))
	sed '\%^ SDFH[^ ]* \\$(SCAN_MAP_CUT_FLOP) %,/;$$/s/\.SI([^()]*)/.SI()/' \
	  $(SCAN_MAP_CUT)/mau_6_final.v > $(SCAN_MAP_CUT)/mau_6_final_cut.v
	test "$$(diff $(SCAN_MAP_CUT)/mau_6_final.v $(SCAN_MAP_CUT)/mau_6_final_cut.v | grep -c '^>.*\.SI()')" = 1
	set -o pipefail; ! $(PYTHON) scripts/scan_map.py $(SCAN_MAP_CUT)/mau_6_final_cut.v --design $(SCAN_MAP_DESIGN) \
	  --report $(SCAN_MAP_CUT)/scan_map.rpt --csv $(SCAN_MAP_CUT)/scan_map.csv | tee $(SCAN_MAP_CUT)/scan_map.log
	grep -q '^FAIL  scan_map: ' $(SCAN_MAP_CUT)/scan_map.log
	grep -q '^scan_map: chain [0-8] is broken after ' $(SCAN_MAP_CUT)/scan_map.log
	test ! -e $(SCAN_MAP_CUT)/scan_map.csv
	@echo "PASS  scan-map-fails: scan_map fails on the netlist with one scan input left open"
