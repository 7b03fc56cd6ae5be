# ==========================================================================
# testmode.mk
# Test-mode bench on RTL, netlist and planted faults
# ==========================================================================

TESTMODE_RTL       ?= build/port/mau/rtl
TESTMODE_NETLIST   ?=
TESTMODE_DB        ?= $(METAL_RESULTS)/6_final.odb
TESTMODE_PLANT     ?= build/testmode_fault/rtl
TESTMODE_FAULT     := build/testmode_fault
TESTMODE_EXIT_RTL  ?= build/port/mau/rtl
TESTMODE_EXIT      := build/testmode_exit_fault
TESTMODE_SHIFT_RTL ?= build/port/mau/rtl
TESTMODE_SHIFT     := build/testmode_shift_fault
TESTMODE_PULSE_RTL ?= $(TESTMODE_RTL)
TESTMODE_PULSE     := build/testmode_pulse_fault
TESTMODE_OLD       ?= $(if $(EXIT_DESIGN),$(EXIT_DESIGN),mau)
TESTMODE_OLD_RTL   ?= build/metal/$(TESTMODE_OLD)/rtl
TESTMODE_OLD_DB    ?= build/metal/$(TESTMODE_OLD)/layout/mau/6_final.odb
TESTMODE_FAILS     := build/testmode_exit_fails/$(TESTMODE_OLD)
TESTMODE_APB_RTL   ?= build/port/mau/rtl
TESTMODE_APB       := build/apb_start_fault

.PHONY: testmode-rtl testmode-gates testmode-plant testmode-fault testmode-exit-plant testmode-exit-fault testmode-exit-fails
.PHONY: testmode-shift-plant testmode-shift-fault testmode-pulse-plant testmode-pulse-fault apb-start-fault

testmode-rtl:
	bash scripts/testmode_sim.sh rtl $(TESTMODE_RTL)

# With no netlist given, one is written from the database
testmode-gates:
	TESTMODE_DB=$(TESTMODE_DB) bash scripts/testmode_sim.sh gates $(TESTMODE_NETLIST)

# Operand bank 5 loses its hold term, in place in the folder given: from
# release 1.4 the pin takes the hold of the exit logic (section 7.5), and
# in releases 1.2 and 1.3 it took test_mode. Bank 5 gets 0 in its place.
define testmode_plant
	@if grep -q '^      \.macro_hold  (macro_hold),$$' $(1)/mau.sv; then \
	  sed -i "s/^      \.macro_hold  (macro_hold),$$/      .macro_hold  (bank == 5 ? 1'b0 : macro_hold),/" $(1)/mau.sv \
	  && echo "testmode-plant: operand bank 5 of $(1) without its macro_hold term (release 1.4)"; \
	elif grep -q '^      \.test_mode   (test_mode),$$' $(1)/mau.sv; then \
	  sed -i "s/^      \.test_mode   (test_mode),$$/      .test_mode   (bank == 5 ? 1'b0 : test_mode),/" $(1)/mau.sv \
	  && echo "testmode-plant: operand bank 5 of $(1) without its test_mode term (releases 1.2 and 1.3)"; \
	else \
	  echo "FAIL  testmode-plant: no operand bank macro_hold or test_mode pin in $(1)/mau.sv"; exit 1; \
	fi
	@grep -q "(bank == 5 ? 1'b0 : " $(1)/mau.sv \
	  || { echo "FAIL  testmode-plant: the plant did not land in $(1)/mau.sv"; exit 1; }
endef

testmode-plant:
	$(call testmode_plant,$(TESTMODE_PLANT))

# The bench must fail on the planted copy and name bank 5 alone, so a
# crash or a failed build does not count. RTL without the exit logic of
# release 1.4 fails the exit cases on every bank, so there only the
# release 1.2 sequence runs.
testmode-fault:
	rm -rf $(TESTMODE_FAULT) && mkdir -p $(TESTMODE_FAULT)
	cp -r $(TESTMODE_RTL) $(TESTMODE_FAULT)/rtl
	$(call testmode_plant,$(TESTMODE_FAULT)/rtl)
	cases=all; grep -q 'macro_hold' $(TESTMODE_FAULT)/rtl/mau.sv || cases=basic; \
	  echo "testmode-fault: cases $$cases"; \
	  set -o pipefail; ! TESTMODE_CASES=$$cases TESTMODE_WORK=$(TESTMODE_FAULT)/work TESTMODE_SEEDS=1 \
	  bash scripts/testmode_sim.sh rtl $(TESTMODE_FAULT)/rtl | tee $(TESTMODE_FAULT)/sim.log
	grep -q '^FAIL  testmode_rtl: 1 of 1 seeds fail' $(TESTMODE_FAULT)/sim.log
	grep -q '^  CHANGED bank 5, ' $(TESTMODE_FAULT)/sim.log
	grep -q '^  EXPOSED bank 5, ' $(TESTMODE_FAULT)/sim.log
	! grep -Eq '^  (CHANGED|EXPOSED) bank ([0-46-9]|1[0-5]),' $(TESTMODE_FAULT)/sim.log
	@echo "PASS  testmode-fault: the bench fails on bank 5 without its hold term, and on no other bank"

# The exit count loaded with 0, in place in the folder given
define testmode_exit_plant
	@grep -q "^      exit_count <= COUNT_BITS'(LOAD);$$" $(1)/mau_reset_sync.sv \
	  || { echo "FAIL  testmode-exit-plant: no exit count load in $(1)/mau_reset_sync.sv"; exit 1; }
	sed -i "s/^      exit_count <= COUNT_BITS'(LOAD);$$/      exit_count <= '0;/" $(1)/mau_reset_sync.sv
	@grep -q "^      exit_count <= '0;$$" $(1)/mau_reset_sync.sv \
	  || { echo "FAIL  testmode-exit-plant: the plant did not land in $(1)/mau_reset_sync.sv"; exit 1; }
endef

testmode-exit-plant:
	$(call testmode_exit_plant,$(TESTMODE_PLANT))

# The exit reset cut short: in a copy of release 1.4 RTL the exit count is
# loaded with 0, so that the core reset acts at the first 3 clk edges after
# test_mode falls instead of 48, and the bridge reset at 2 pclk edges
# instead of 4. The release 1.2 sequence must still pass, and the exit
# after a shift must fail on req_ready rising inside the 48 edges.
testmode-exit-fault:
	rm -rf $(TESTMODE_EXIT) && mkdir -p $(TESTMODE_EXIT)
	cp -r $(TESTMODE_EXIT_RTL) $(TESTMODE_EXIT)/rtl
	$(call testmode_exit_plant,$(TESTMODE_EXIT)/rtl)
	set -o pipefail; ! TESTMODE_WORK=$(TESTMODE_EXIT)/work TESTMODE_SEEDS=1 \
	  bash scripts/testmode_sim.sh rtl $(TESTMODE_EXIT)/rtl | tee $(TESTMODE_EXIT)/sim.log
	grep -q '^FAIL  testmode_rtl: 1 of 1 seeds fail' $(TESTMODE_EXIT)/sim.log
	grep -q '^  CASE test mode: pass$$' $(TESTMODE_EXIT)/sim.log
	grep -Eq '^  CASE exit after shift: FAIL, [0-9]+ checks failed, first: exit after shift, exit reset: req_ready 1 at clk edge ([0-9]|[1-4][0-9]) after test_mode fell, in the exit reset$$' $(TESTMODE_EXIT)/sim.log
	@echo "PASS  testmode-exit-fault: the bench fails when the exit reset is cut short, on req_ready rising inside the 48 edges"

# The bridge's copy of the core's shifted flag tied low, in place in the
# folder given
define testmode_shift_plant
	@test "$$(grep -c '^    \.d   (core_shifted),$$' $(1)/mau_apb_bridge.sv)" = 1 \
	  || { echo "FAIL  testmode-shift-plant: no single synchronizer input core_shifted in $(1)/mau_apb_bridge.sv"; exit 1; }
	sed -i "s/^    \.d   (core_shifted),$$/    .d   (1'b0),/" $(1)/mau_apb_bridge.sv
	@! grep -q '(core_shifted),' $(1)/mau_apb_bridge.sv \
	  || { echo "FAIL  testmode-shift-plant: the plant did not land in $(1)/mau_apb_bridge.sv"; exit 1; }
endef

testmode-shift-plant:
	$(call testmode_shift_plant,$(TESTMODE_PLANT))

# A shift of the clk chains alone, with an APB read waiting, must then
# let pready rise: in a copy of release 1.4 RTL only the bridge's own flag
# is left, and the shift case keeps scan_en low at every pclk edge.
testmode-shift-fault:
	rm -rf $(TESTMODE_SHIFT) && mkdir -p $(TESTMODE_SHIFT)
	cp -r $(TESTMODE_SHIFT_RTL) $(TESTMODE_SHIFT)/rtl
	$(call testmode_shift_plant,$(TESTMODE_SHIFT)/rtl)
	set -o pipefail; ! TESTMODE_WORK=$(TESTMODE_SHIFT)/work TESTMODE_SEEDS=1 \
	  bash scripts/testmode_sim.sh rtl $(TESTMODE_SHIFT)/rtl | tee $(TESTMODE_SHIFT)/sim.log
	grep -q '^FAIL  testmode_rtl: 1 of 1 seeds fail' $(TESTMODE_SHIFT)/sim.log
	grep -Eq '^  CASE clk shift with APB waiting: FAIL, [0-9]+ checks failed, first: clk shift with APB waiting, shift: pready 1 pslverr [01] at pclk edge [0-9]+ after the first clk shift edge, with the read of ID waiting$$' $(TESTMODE_SHIFT)/sim.log
	@echo "PASS  testmode-shift-fault: the bench fails when only the bridge's own flag holds pready, on pready rising while the read waits"

# The exit registers set at a clock edge instead of at once by test_mode,
# in place in the folder given
define testmode_pulse_plant
	@test "$$(grep -c '^  always_ff @(posedge clk or posedge test_mode) begin$$' $(1)/mau_reset_sync.sv)" = 1 \
	  || { echo "FAIL  testmode-pulse-plant: no single set of the exit registers by test_mode in $(1)/mau_reset_sync.sv"; exit 1; }
	sed -i 's/^  always_ff @(posedge clk or posedge test_mode) begin$$/  always_ff @(posedge clk) begin/' $(1)/mau_reset_sync.sv
	@! grep -q 'posedge test_mode' $(1)/mau_reset_sync.sv \
	  || { echo "FAIL  testmode-pulse-plant: the plant did not land in $(1)/mau_reset_sync.sv"; exit 1; }
endef

testmode-pulse-plant:
	$(call testmode_pulse_plant,$(TESTMODE_PLANT))

# A test_mode pulse that meets no clock edge must still start the exit
# reset: in a copy of release 1.4 RTL the exit registers are set only at a
# clock edge, so that the short pulse leaves both domains running, and the
# case must fail on req_ready still high at the first clk edge.
testmode-pulse-fault:
	rm -rf $(TESTMODE_PULSE) && mkdir -p $(TESTMODE_PULSE)
	cp -r $(TESTMODE_PULSE_RTL) $(TESTMODE_PULSE)/rtl
	$(call testmode_pulse_plant,$(TESTMODE_PULSE)/rtl)
	set -o pipefail; ! TESTMODE_WORK=$(TESTMODE_PULSE)/work TESTMODE_SEEDS=1 \
	  bash scripts/testmode_sim.sh rtl $(TESTMODE_PULSE)/rtl | tee $(TESTMODE_PULSE)/sim.log
	grep -q '^FAIL  testmode_rtl: 1 of 1 seeds fail' $(TESTMODE_PULSE)/sim.log
	grep -q '^  CASE test mode: pass$$' $(TESTMODE_PULSE)/sim.log
	grep -Eq '^  CASE short test_mode pulse: FAIL, [0-9]+ checks failed, first: short test_mode pulse, exit reset: req_ready 1 at clk edge 1 after test_mode fell, in the exit reset$$' $(TESTMODE_PULSE)/sim.log
	@echo "PASS  testmode-pulse-fault: the bench fails when a test_mode pulse between clock edges starts no exit reset"

# Release 1.3 has no exit logic, so its RTL and its final layout must fail
# every exit case while passing the release 1.2 sequence. The gate run
# writes words into every operand bank with the scan pattern.
define testmode_fails
	grep -q '^  CASE test mode: pass$$' $(1)
	for name in 'exit after shift' 'exit after capture' 'exit with scan_en high' 'exit without shift' \
	  'scan_en held' 'short test_mode pulse'; do \
	  grep -q "^  CASE $$name: FAIL, " $(1) || { echo "FAIL  testmode-exit-fails: $$name does not fail in $(1)"; exit 1; }; \
	done
endef

testmode-exit-fails:
	rm -rf $(TESTMODE_FAILS) && mkdir -p $(TESTMODE_FAILS)
	set -o pipefail; ! TESTMODE_WORK=$(TESTMODE_FAILS)/rtl \
	  bash scripts/testmode_sim.sh rtl $(TESTMODE_OLD_RTL) | tee $(TESTMODE_FAILS)/rtl.log
	grep -q '^FAIL  testmode_rtl: 3 of 3 seeds fail' $(TESTMODE_FAILS)/rtl.log
	$(call testmode_fails,$(TESTMODE_FAILS)/rtl.log)
	set -o pipefail; ! TESTMODE_WORK=$(TESTMODE_FAILS)/gates TESTMODE_DB=$(TESTMODE_OLD_DB) \
	  bash scripts/testmode_sim.sh gates | tee $(TESTMODE_FAILS)/gates.log
	grep -q '^FAIL  testmode_gates: 1 of 1 seeds fail' $(TESTMODE_FAILS)/gates.log
	$(call testmode_fails,$(TESTMODE_FAILS)/gates.log)
	grep -q '^  CASE scan_en pulses: FAIL, ' $(TESTMODE_FAILS)/gates.log
	grep -q '^  CHANGED bank ' $(TESTMODE_FAILS)/gates.log
	@echo "PASS  testmode-exit-fails: the exit cases fail on $(TESTMODE_OLD_RTL) and $(TESTMODE_OLD_DB)"

# The bridge's start term without its end of transfer, so that a transfer
# refused at the last edge of the core reset is requested again in its
# completing cycle. The copy must differ in that line alone, the other
# cases must pass, and the APB case must fail.
apb-start-fault:
	rm -rf $(TESTMODE_APB) && mkdir -p $(TESTMODE_APB)
	cp -r $(TESTMODE_APB_RTL) $(TESTMODE_APB)/rtl
	sed -i "/^  assign start  = /s/ !(penable && pready) / 1'b1 /" $(TESTMODE_APB)/rtl/mau_apb_bridge.sv
	test "$$(diff $(TESTMODE_APB_RTL)/mau_apb_bridge.sv $(TESTMODE_APB)/rtl/mau_apb_bridge.sv | grep -c '^[<>]')" = 2 \
	  || { echo "FAIL  apb-start-fault: the plant did not change exactly one line of $(TESTMODE_APB)/rtl/mau_apb_bridge.sv"; exit 1; }
	grep -q "^  assign start  = psel && 1'b1 && !xreq;$$" $(TESTMODE_APB)/rtl/mau_apb_bridge.sv \
	  || { echo "FAIL  apb-start-fault: the plant did not land in $(TESTMODE_APB)/rtl/mau_apb_bridge.sv"; exit 1; }
	set -o pipefail; ! TESTMODE_WORK=$(TESTMODE_APB)/work TESTMODE_SEEDS=1 \
	  bash scripts/testmode_sim.sh rtl $(TESTMODE_APB)/rtl | tee $(TESTMODE_APB)/sim.log
	grep -q '^FAIL  testmode_rtl: 1 of 1 seeds fail' $(TESTMODE_APB)/sim.log
	! grep -E '^  CASE .*: FAIL' $(TESTMODE_APB)/sim.log | grep -v '^  CASE back-to-back APB over resets: '
	grep -Eq '^  CASE back-to-back APB over resets: FAIL, [0-9]+ checks failed, first: back-to-back APB over resets, [a-z_ ]+, step [0-9]+: (read|write) of [A-Z_]+, transfer [0-9]+, setup phase ending -?[0-9]+ pclk edges after the release: ' $(TESTMODE_APB)/sim.log
	@echo "PASS  apb-start-fault: the bench fails when a refused APB transfer is requested again after the core reset ends"
