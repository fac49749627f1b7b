# Checks of the release 1.4 ECO: equivalence with release 1.3, and the four-state runs of
# tools/sim.mk on the ECO's RTL and netlists. Included by the top Makefile after tools/eco.mk
# and the eco-sources lines, whose folders and file lists it uses.

ECO_SYNTH := $(ECO_DIR)/synth.v
ECO_FINAL := $(ECO_VIEW_DIR)/weaver_dmvr.v

# equivalence with the release 1.3 hand-off netlist, from reset
ECO_EQUIV_DIR := $(ECO_DIR)/equiv
ECO_EQUIV_GOLDEN ?= $(VIEW_DIR)/weaver_dmvr.v
ECO_EQUIV_CANDIDATE ?= $(ECO_FINAL)
ECO_EQUIV_BITS := 2 3 4

# eqcheck runs a certificate checker and a watcher beside its search threads, which took a
# run set to 3 threads to about 4 cores, so it gets one thread less than the layout.
# The request fields of the register port have no reset and load at the first launch, so
# their value after the reset is left for eqcheck to pick, as its first verdict suggested.
ECO_EQUIV_THREADS := $(shell echo $$(( $(THREADS) > 1 ? $(THREADS) - 1 : 1 )))
ECO_EQUIV_ENV := PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(ECO_EQUIV_THREADS) UNSET_REGISTERS=chosen_after_reset

.PHONY: eco-equiv eco-equiv-test eco-equiv-checker eco-equiv-checker-test eco-fault-synth eco-xcheck

# eqcheck gave no answer here (exit 2 in every run, see runs/release_1_4_checks.rst), so
# eco-equiv and eco-equiv-test run the open stand-in below and these two keep eqcheck's job.
eco-equiv-checker:
	@for netlist in $(ECO_EQUIV_GOLDEN) $(ECO_EQUIV_CANDIDATE); do \
	  test -f $$netlist || { echo "eco-equiv-checker: netlist $$netlist not found"; exit 1; }; \
	done
	mkdir -p $(ECO_EQUIV_DIR)
	status=0; \
	for bit in $(ECO_EQUIV_BITS); do \
	  $(ECO_EQUIV_ENV) tools/eco_equiv.sh $(ECO_EQUIV_DIR)/addr$$bit $(ECO_EQUIV_GOLDEN) $(ECO_EQUIV_CANDIDATE) $$bit \
	    > $(ECO_EQUIV_DIR)/addr$$bit.log 2>&1; \
	  result=$$?; \
	  echo "cfg_addr[$$bit] held at 1: exit $$result"; \
	  grep -h "Verdict\|Found difference\|assumes\|points that differ" $(ECO_EQUIV_DIR)/addr$$bit.log | head -6; \
	  test $$result -eq 0 || status=1; \
	done; \
	exit $$status
	@echo "eco-equiv-checker: PASS, the ECO netlist equals release 1.3 from reset with each of cfg_addr[2], [3] and [4] at 1"

# A copy of the ECO RTL whose freeze bit is stuck at 1, synthesized as the base is, must be
# found different from release 1.3 (exit 1, not 2).
ECO_FAULT_DIR := $(ECO_DIR)/faults/freeze_stuck
ECO_FAULT_PATCH := eco/faults/freeze_stuck.patch
ECO_FAULT_NETLIST := $(ECO_FAULT_DIR)/synth/synth.v

eco-fault-synth: eco-sources
	head -1 $(ECO_FAULT_PATCH) | grep -q "deliberate test bug"
	rm -rf $(ECO_FAULT_DIR) && mkdir -p $(ECO_FAULT_DIR)/synth
	cp -r $(ECO_SRC) $(ECO_FAULT_DIR)/src
	patch -s -p1 -d $(ECO_FAULT_DIR)/src --no-backup-if-mismatch < $(ECO_FAULT_PATCH)
	! cmp -s $(ECO_SRC)/rtl/cfg_regs.v $(ECO_FAULT_DIR)/src/rtl/cfg_regs.v
	cd $(ECO_FAULT_DIR)/synth && PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) SDC=$(SDC_FUNC) \
	  gatesyn $(CURDIR)/tools/synth.tcl $(ECO_FAULT_DIR)/synth $(LANES) \
	  $(foreach file,$(ECO_RTL_FILES),$(ECO_FAULT_DIR)/src/rtl/$(notdir $(file))) > $(ECO_FAULT_DIR)/synth/synth.log 2>&1 \
	  || { tail -20 $(ECO_FAULT_DIR)/synth/synth.log; exit 1; }

eco-equiv-checker-test: eco-fault-synth
	@test -f $(ECO_EQUIV_GOLDEN) || { echo "eco-equiv-checker-test: netlist $(ECO_EQUIV_GOLDEN) not found"; exit 1; }
	$(ECO_EQUIV_ENV) tools/eco_equiv.sh $(ECO_FAULT_DIR)/equiv $(ECO_EQUIV_GOLDEN) $(ECO_FAULT_NETLIST) 2 \
	  > $(ECO_FAULT_DIR)/equiv.log 2>&1; \
	result=$$?; \
	grep -h "Verdict\|Found difference\|points that differ" $(ECO_FAULT_DIR)/equiv.log | head -6; \
	test $$result -eq 1 || { echo "eco-equiv-checker-test: exit $$result on the stuck freeze bit, expected 1"; exit 1; }
	@echo "eco-equiv-checker-test: PASS, the stuck freeze bit is found different from release 1.3"

# The open stand-in: a miter of the two netlists in Yosys, proved by ABC
# (scripts/eco_equiv_abc.sh). Each run takes one core, so the three run side by side.
ECO_ABC_DIR := $(ECO_DIR)/equiv_abc
ECO_ABC_ENV := PLATFORM_DIR=$(PLATFORM_DIR)

eco-equiv:
	@for netlist in $(ECO_EQUIV_GOLDEN) $(ECO_EQUIV_CANDIDATE); do \
	  test -f $$netlist || { echo "eco-equiv: netlist $$netlist not found"; exit 1; }; \
	done
	mkdir -p $(ECO_ABC_DIR)
	for bit in $(ECO_EQUIV_BITS); do \
	  ( $(ECO_ABC_ENV) scripts/eco_equiv_abc.sh $(ECO_ABC_DIR)/addr$$bit $(ECO_EQUIV_GOLDEN) $(ECO_EQUIV_CANDIDATE) $$bit \
	    > $(ECO_ABC_DIR)/addr$$bit.log 2>&1; echo $$? > $(ECO_ABC_DIR)/addr$$bit.status ) & \
	done; wait
	status=0; \
	for bit in $(ECO_EQUIV_BITS); do \
	  result=$$(cat $(ECO_ABC_DIR)/addr$$bit.status); \
	  echo "cfg_addr[$$bit] held at 1: exit $$result"; \
	  grep -h "^eco_equiv_abc:\|^miter:\|^lemma" $(ECO_ABC_DIR)/addr$$bit.log; \
	  test "$$result" = 0 || status=1; \
	done; \
	exit $$status
	@echo "eco-equiv: PASS, the ECO netlist equals release 1.3 from reset with each of cfg_addr[2], [3] and [4] at 1"

# The deliberate test bug: a copy of the ECO hand-off netlist whose freeze flop reads 1
# (scripts/eco_stuck_netlist.py) must give a counterexample against release 1.3 (exit 1, not 2).
ECO_STUCK_DIR := $(ECO_DIR)/faults/freeze_stuck_netlist
ECO_STUCK_NETLIST := $(ECO_STUCK_DIR)/weaver_dmvr.v

eco-equiv-test:
	@for netlist in $(ECO_EQUIV_GOLDEN) $(ECO_FINAL); do \
	  test -f $$netlist || { echo "eco-equiv-test: netlist $$netlist not found"; exit 1; }; \
	done
	mkdir -p $(dir $(ECO_STUCK_NETLIST))
	python3 scripts/eco_stuck_netlist.py $(ECO_FINAL) $(ECO_STUCK_NETLIST)
	$(ECO_ABC_ENV) scripts/eco_equiv_abc.sh $(ECO_STUCK_DIR)/equiv_abc $(ECO_EQUIV_GOLDEN) $(ECO_STUCK_NETLIST) 2 \
	  > $(ECO_STUCK_DIR)/equiv_abc.log 2>&1; \
	result=$$?; \
	grep -h "^eco_equiv_abc:\|^lemma\|asserted in frame\|cex is" $(ECO_STUCK_DIR)/equiv_abc.log; \
	test $$result -eq 1 || { echo "eco-equiv-test: exit $$result on the stuck freeze bit, expected 1"; exit 1; }
	@echo "eco-equiv-test: PASS, the stuck freeze bit gives a counterexample against release 1.3"

# four-state reset check of the ECO's RTL, synthesized and final netlists, with the patched bench
ECO_XCHECK_VARS := SIM_RTL="$(addprefix $(CURDIR)/,$(ECO_RTL_FILES))" XCHECK_TB=$(CURDIR)/$(ECO_SRC)/tb/xcheck/gated_xcheck_tb.sv \
  XCHECK_NETLIST=$(ECO_SYNTH) XCHECK_FINAL=$(ECO_FINAL) SIM_BUILD=$(ECO_DIR)/sim

eco-xcheck: eco-sources
	$(MAKE) xcheck xcheck-final $(ECO_XCHECK_VARS)
