# ==========================================================================
# ports.mk
# Port cases on RTL and their failures on release 1.4
# ==========================================================================

PORTS_RTL     ?= build/port/mau/rtl
PORTS_OLD_RTL ?= build/exit/mau/rtl
PORTS_WORK    ?= build/ports
PORTS_FAILS   := $(PORTS_WORK)/fails

PORTS_FAULT_CASES := source_a source_b source_n source_both ready_reset ready_exit \
                     apb_exit_read apb_exit_write apb_exit_shift_first apb_exit_reset_first \
                     rsp_hold
PORTS_SOUND_CASES := mutual_sources disabled_waiter apb_reset_after_shift

.PHONY: ports-rtl ports-fails ports-wait-fault

ports-rtl:
	PORTS_WORK=$(PORTS_WORK)/rtl bash scripts/ports_sim.sh $(PORTS_RTL)

# Each fault case must fail on release 1.4 at both stage counts on its own
# check, whose tag opens the reason, so that a crash, a time-out or a failed
# build does not count. The cases without a fault must pass there.
ports-fails:
	rm -rf $(PORTS_FAILS) && mkdir -p $(PORTS_FAILS)
	set -o pipefail; PORTS_WORK=$(PORTS_FAILS)/work bash scripts/ports_sim.sh $(PORTS_OLD_RTL) \
	  | tee $(PORTS_FAILS)/sim.log; \
	  test $$? -ne 0 || { echo "FAIL  ports-fails: every case passes on $(PORTS_OLD_RTL)"; exit 1; }
	grep -q '^FAIL  ports_rtl: [0-9]* of [0-9]* cases fail on ' $(PORTS_FAILS)/sim.log \
	  || { echo "FAIL  ports-fails: no case verdicts from $(PORTS_OLD_RTL)"; exit 1; }
	for stages in 2 1; do \
	  for name in $(PORTS_FAULT_CASES); do \
	    case $$name in \
	      source_*)             tag=starved ;; \
	      ready_*)              tag=ready ;; \
	      apb_exit_read)        tag=refused ;; \
	      apb_exit_write)       tag='(refused|taken [0-9]+ times)' ;; \
	      apb_exit_shift_first) tag=refused ;; \
	      apb_exit_reset_first) tag='taken [0-9]+ times' ;; \
	      *)                    tag=loaded ;; \
	    esac; \
	    grep -Eq "^FAIL  ports_$${name}_s$$stages: $$tag: " $(PORTS_FAILS)/sim.log \
	      || { echo "FAIL  ports-fails: ports_$${name}_s$$stages does not fail its own check on $(PORTS_OLD_RTL)"; exit 1; }; \
	  done; \
	  for name in $(PORTS_SOUND_CASES); do \
	    grep -q "^PASS  ports_$${name}_s$$stages " $(PORTS_FAILS)/sim.log \
	      || { echo "FAIL  ports-fails: ports_$${name}_s$$stages does not pass on $(PORTS_OLD_RTL)"; exit 1; }; \
	  done; \
	done
	@echo "PASS  ports-fails: every fault case fails its own check on $(PORTS_OLD_RTL), and the no-deadlock cases pass"

# The bridge's wait flop cleared by the bridge reset only after a shift, in
# place of only without one. After a shift under both resets and the release
# of presetn alone, the wait then holds pready while the core is in reset.
PORTS_WAIT_FAULT := $(PORTS_WORK)/wait_fault

ports-wait-fault:
	rm -rf $(PORTS_WAIT_FAULT) && mkdir -p $(PORTS_WAIT_FAULT)
	cp -r $(PORTS_RTL) $(PORTS_WAIT_FAULT)/rtl
	grep -q '^    if (rst && !bridge_shifted)$$' $(PORTS_WAIT_FAULT)/rtl/mau_apb_bridge.sv \
	  || { echo "FAIL  ports-wait-fault: no wait clear in $(PORTS_WAIT_FAULT)/rtl/mau_apb_bridge.sv"; exit 1; }
	sed -i 's/^    if (rst \&\& !bridge_shifted)$$/    if (rst \&\& bridge_shifted)/' $(PORTS_WAIT_FAULT)/rtl/mau_apb_bridge.sv
	grep -q '^    if (rst && bridge_shifted)$$' $(PORTS_WAIT_FAULT)/rtl/mau_apb_bridge.sv \
	  || { echo "FAIL  ports-wait-fault: the plant did not land"; exit 1; }
	set -o pipefail; ! PORTS_WORK=$(PORTS_WAIT_FAULT)/work PORTS_STAGES=2 PORTS_CASES=apb_reset_after_shift \
	  bash scripts/ports_sim.sh $(PORTS_WAIT_FAULT)/rtl | tee $(PORTS_WAIT_FAULT)/sim.log
	grep -q '^FAIL  ports_apb_reset_after_shift_s2: held: ' $(PORTS_WAIT_FAULT)/sim.log
	@echo "PASS  ports-wait-fault: the case fails on the bridge's wait cleared only after a shift"
