# ==========================================================================
# testmode.mk
# Test-mode bench on RTL, netlist and a planted fault
# ==========================================================================

TESTMODE_RTL     ?= build/metal/mau/rtl
TESTMODE_NETLIST ?=
TESTMODE_DB      ?= $(METAL_RESULTS)/6_final.odb
TESTMODE_PLANT   ?= build/testmode_fault/rtl
TESTMODE_FAULT   := build/testmode_fault

.PHONY: testmode-rtl testmode-gates testmode-plant testmode-fault

testmode-rtl:
	bash scripts/testmode_sim.sh rtl $(TESTMODE_RTL)

# With no netlist given, one is written from the database
testmode-gates:
	TESTMODE_DB=$(TESTMODE_DB) bash scripts/testmode_sim.sh gates $(TESTMODE_NETLIST)

# Operand bank 5 loses its test_mode term, in place in the folder given.
# The line exists only in RTL of release 1.2 or later.
define testmode_plant
	@grep -q '^      \.test_mode   (test_mode),$$' $(1)/mau.sv \
	  || { echo "FAIL  testmode-plant: no operand bank test_mode pin in $(1)/mau.sv"; exit 1; }
	sed -i "s/^      \.test_mode   (test_mode),$$/      .test_mode   (bank == 5 ? 1'b0 : test_mode),/" $(1)/mau.sv
endef

testmode-plant:
	$(call testmode_plant,$(TESTMODE_PLANT))

# The bench must fail on the planted copy and name bank 5 alone, so a
# crash or a failed build does not count.
testmode-fault:
	rm -rf $(TESTMODE_FAULT) && mkdir -p $(TESTMODE_FAULT)
	cp -r $(TESTMODE_RTL) $(TESTMODE_FAULT)/rtl
	$(call testmode_plant,$(TESTMODE_FAULT)/rtl)
	set -o pipefail; ! TESTMODE_WORK=$(TESTMODE_FAULT)/work TESTMODE_SEEDS=1 \
	  bash scripts/testmode_sim.sh rtl $(TESTMODE_FAULT)/rtl | tee $(TESTMODE_FAULT)/sim.log
	grep -q '^FAIL  testmode_rtl: 1 of 1 seeds fail' $(TESTMODE_FAULT)/sim.log
	grep -q '^  CHANGED bank 5, ' $(TESTMODE_FAULT)/sim.log
	grep -q '^  EXPOSED bank 5, ' $(TESTMODE_FAULT)/sim.log
	! grep -Eq '^  (CHANGED|EXPOSED) bank ([0-46-9]|1[0-5]),' $(TESTMODE_FAULT)/sim.log
	@echo "PASS  testmode-fault: the bench fails on bank 5 without its test_mode term, and on no other bank"
