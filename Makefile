# weaver_dmvr: RTL to GDS, checks and sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := help

CONFIG := signoff/weaver_dmvr.toml

# Outline of release 1.5, fixed at its RTL freeze: 248 rows and 5,200 sites
# give a 285.12 x 71.28 um die, 4:1, 89% of release 1.4's.
export CORE_ROWS := 248
export CORE_SITES := 5200
SIGNOFF_OUT := build/signoff
JOBS ?= 4

include tools/tools.mk
include tools/backend.mk
include tools/sim.mk

.PHONY: help cases cases-check bench function early ci signoff bench-lanes3 late-gate-test

help:
	@echo "make ci        checks run on every landing (see README)"
	@echo "make signoff   rebuild the layout from RTL to GDS and run the whole sign-off"
	@echo "make bench     testbench runs on the RTL"
	@echo "make place     synthesis, floorplan and placement"

# test cases, regenerated from the reference model
cases:
	python3 model/gen_cases.py

CASE_DIRS := $(sort $(dir $(wildcard tests/cases/*/count.hex)))

cases-check:
	python3 model/weaver_model.py --check $(CASE_DIRS)
	python3 model/crosscheck.py $(CASE_DIRS)

# testbench on the RTL
bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(JOBS) --out $(SIGNOFF_OUT)/bench

# testbench, mutants and coverage
function:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage -j $(JOBS) --out $(SIGNOFF_OUT)/function

# constraints and taps on the placed design
early: $(DESIGN_BUILD)/place_global.def
	signoff run $(CONFIG) --early $(DESIGN_BUILD)/place_global.def -j $(JOBS) --out $(SIGNOFF_OUT)/early

# the whole flow to GDS and the hand-off views, then the project's own
# checks on the final netlist, the whole sign-off in both modes
# (SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv), and
# last the check of the Liberty views against flat timing, which stands in
# signoff/pending while it fails
SIGNOFF_ARGS ?=
signoff: views picture backend-reports area-kinds
	$(MAKE) revision-ties REVISION_NETLIST=$(VIEW_DIR)/weaver_dmvr.v
	$(MAKE) scan-sim SCAN_NETLIST=$(VIEW_DIR)/weaver_dmvr.v
	$(MAKE) xcheck xcheck-final
	signoff run $(CONFIG) $(SIGNOFF_ARGS) -j $(JOBS) --out $(SIGNOFF_OUT)/weaver_dmvr
	$(MAKE) model-check

# Everything that runs on a landing, in two branches side by side. The sign-off's function
# run (testbench, coverage and mutants) takes longest and keeps JOBS. The other branch, the
# testbench at LANES = 3, the model checks and the flow through global placement with the checks
# on its netlist, runs its own steps side by side on half the jobs and threads.
CI_SIDE := bench-lanes3 cases-check ci-place check-floorplan-test ci-checks-test early \
           revision-ties-placed revision-ties-test
CI_SIDE_JOBS := $(shell echo $$(( $(JOBS) > 1 ? $(JOBS) / 2 : 1 )))
CI_SIDE_THREADS := $(shell echo $$(( $(THREADS) > 1 ? $(THREADS) / 2 : 1 )))

.PHONY: ci-side

ci:
	$(MAKE) --jobs=2 --output-sync=target function ci-side

ci-side:
	$(MAKE) --jobs=4 --output-sync=target JOBS=$(CI_SIDE_JOBS) THREADS=$(CI_SIDE_THREADS) $(CI_SIDE)

# The testbench at LANES = 3. The bench may not override the top's
# parameters, so it runs against a copy of the top with the other default.
# The bench's main sequence becomes one coroutine of some 14 MB of C++, which
# no split divides and which took ten minutes in one compiler at -Os, so the
# model compiles at -O0 (about two minutes). The runs then take half a minute.
VERILATOR_BUILD := --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O1"
LANES3_DIR := build/lanes3
LANES3_RTL := $(filter-out rtl/weaver_dmvr.v,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
LANES3_RUNS := workload random hpel border sadband extremes misframe regs core_reset cfg_reset \
  workload_16x8 workload_8x16 workload_8x8 shapes border_narrow sadband_narrow slot_reuse shape_error \
  small_after_refined narrow_reset freeze freeze_clear freeze_reset
LANES3_PERIOD := $(shell python3 -c 'import json; print([c["period_ns"] for c in json.load(open("design.json"))["clocks"] if c["port"] == "core_clk"][0])')

bench-lanes3:
	mkdir -p $(LANES3_DIR)
	sed 's/parameter LANES = 2/parameter LANES = 3/' rtl/weaver_dmvr.v > $(LANES3_DIR)/weaver_dmvr.v
	grep -q 'parameter LANES = 3' $(LANES3_DIR)/weaver_dmvr.v
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style $(VERILATOR_BUILD) -j $(JOBS) --output-groups $(JOBS) \
	  --Mdir $(LANES3_DIR)/obj --top-module weaver_dmvr_tb -o bench tb/cells.v tb/tie_cells.v tb/models/fakeregfile_128x64.v \
	  $(LANES3_RTL) $(LANES3_DIR)/weaver_dmvr.v tb/weaver_dmvr_tb.sv > $(LANES3_DIR)/build.log 2>&1 \
	  || { tail -20 $(LANES3_DIR)/build.log; exit 1; }
	for run in $(LANES3_RUNS); do \
	  $(LANES3_DIR)/obj/bench +test=$$run +seed=1 +period_ns=$(LANES3_PERIOD) > $(LANES3_DIR)/$$run.log 2>&1; \
	  grep -v '^- ' $(LANES3_DIR)/$$run.log | tail -n 1 | grep -q '^BENCH PASS' \
	    && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $(LANES3_DIR)/$$run.log \
	    || { echo "LANES = 3: $$run failed"; tail -5 $(LANES3_DIR)/$$run.log; exit 1; }; \
	  grep -h 'FIGURE' $(LANES3_DIR)/$$run.log || true; \
	done
	@echo "LANES = 3: all runs pass"

# Enable duties of the macro ports and unit clock gates on the shape
# workloads, at LANES = 2 and 3, from a probe beside the locked testbench.
DUTY_DIR := build/duty
DUTY_RUNS := workload workload_16x8 workload_8x16 workload_8x8 regs
DUTY_JOBS ?= 3

.PHONY: duty

duty:
	mkdir -p $(DUTY_DIR)/lanes2 $(DUTY_DIR)/lanes3
	cp rtl/weaver_dmvr.v $(DUTY_DIR)/lanes2/weaver_dmvr.v
	sed 's/parameter LANES = 2/parameter LANES = 3/' rtl/weaver_dmvr.v > $(DUTY_DIR)/lanes3/weaver_dmvr.v
	grep -q 'parameter LANES = 3' $(DUTY_DIR)/lanes3/weaver_dmvr.v
	for lanes in 2 3; do \
	  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style $(VERILATOR_BUILD) -j $(DUTY_JOBS) \
	    --output-groups $(DUTY_JOBS) --Mdir $(DUTY_DIR)/lanes$$lanes/obj \
	    --top-module duty_top -GLANES=$$lanes -o probe tb/cells.v tb/tie_cells.v tb/models/fakeregfile_128x64.v \
	    $(LANES3_RTL) $(DUTY_DIR)/lanes$$lanes/weaver_dmvr.v tb/weaver_dmvr_tb.sv scripts/duty_probe.sv \
	    > $(DUTY_DIR)/lanes$$lanes/build.log 2>&1 || { tail -20 $(DUTY_DIR)/lanes$$lanes/build.log; exit 1; }; \
	  for run in $(DUTY_RUNS); do \
	    $(DUTY_DIR)/lanes$$lanes/obj/probe +test=$$run +period_ns=$(LANES3_PERIOD) > $(DUTY_DIR)/lanes$$lanes/$$run.log 2>&1; \
	    grep -v '^- \|^IDLE \|^DUTY \|^PORT \|^GATE \|^READS \|^ENABLE ' $(DUTY_DIR)/lanes$$lanes/$$run.log | tail -n 1 | grep -q '^BENCH PASS' \
	      && grep -q '^DUTY lanes' $(DUTY_DIR)/lanes$$lanes/$$run.log \
	      && ! grep -q 'BENCH FAIL\|DUTY FAIL\|%Error\|Assertion failed' $(DUTY_DIR)/lanes$$lanes/$$run.log \
	      || { echo "duty: LANES = $$lanes, $$run failed"; tail -5 $(DUTY_DIR)/lanes$$lanes/$$run.log; exit 1; }; \
	  done; \
	done
	python3 scripts/duty_table.py $(DUTY_DIR) > $(DUTY_DIR)/duty.rst
	@echo "duty: table in $(DUTY_DIR)/duty.rst"

# Register clock gates, each listed as file:instance. A copy of the RTL with
# one gate's enable a cycle late must trip that gate's hold assertion in some
# run. The same copy with the enable on time must not, which shows that the
# check can fail.
LATE_GATES := rtl/interp_list.v:u_border_gate rtl/dmvr_sad.v:u_cost_gate rtl/bdof.v:u_sums_gate \
  rtl/bdof.v:u_flow_gate rtl/cfg_regs.v:u_counter_gate rtl/win_read.v:u_read_data_gate \
  rtl/win_bank.v:u_write_input_gate rtl/win_bank.v:u_read_input_gate rtl/win_bank.v:u_read_data_gate \
  rtl/pred_bank.v:u_write_input_gate rtl/pred_bank.v:u_read_input_gate rtl/pred_bank.v:u_read_data_gate
LATE_GATE_DIR := build/late_gate
LATE_GATE_RUNS := workload border regs random hpel workload_16x8 workload_8x16 workload_8x8 shapes

late-gate-test:
	python3 scripts/late_gate.py $(LATE_GATES) --runs $(LATE_GATE_RUNS) --jobs $(JOBS) \
	  --out $(LATE_GATE_DIR) 2>&1 | tee $(LATE_GATE_DIR).log; test $${PIPESTATUS[0]} -eq 0
	if python3 scripts/late_gate.py $(firstword $(LATE_GATES)) --on-time --runs workload --jobs $(JOBS) \
	  --out $(LATE_GATE_DIR)/on_time > $(LATE_GATE_DIR)_on_time.log 2>&1; then \
	  cat $(LATE_GATE_DIR)_on_time.log; echo "late-gate-test: an on-time enable was reported as late"; exit 1; fi
	grep "never reported" $(LATE_GATE_DIR)_on_time.log
	@echo "late-gate-test: PASS"

# ID revision ties: each bit from a tie cell of its own that reaches the read data flop of
# its bit, in the synthesized netlist, the CI's placed netlist or the hand-off netlist.
REVISION := 0x0003
REVISION_NETLIST ?= $(DESIGN_BUILD)/synth.v
REVISION_TEST := $(DESIGN_BUILD)/revision_ties_test

.PHONY: revision-ties revision-ties-placed revision-ties-test

revision-ties: sim-models
	@test -f $(REVISION_NETLIST) || { echo "revision-ties: netlist $(REVISION_NETLIST) not found"; exit 1; }
	python3 scripts/revision_ties.py $(REVISION_NETLIST) --models $(NETLIST_MODELS) --revision $(REVISION)

# the netlist of CI's flow, after scan stitching and global placement
revision-ties-placed: $(DESIGN_BUILD)/place_global.v | sim-models
	python3 scripts/revision_ties.py $< --models $(NETLIST_MODELS) --revision $(REVISION)

# Three copies of the synthesized netlist that the check must refuse: bit 0 folded into a
# constant at its loads, bit 2 tied the wrong way, and the tie cell of bit 15 gone.
revision-ties-test: $(DESIGN_BUILD)/synth.v | sim-models
	rm -rf $(REVISION_TEST) && mkdir -p $(REVISION_TEST)
	sed '/\.H(\\u_cfg_regs\.revision\[0\] )/! s/(\\u_cfg_regs\.revision\[0\] )/(1'"'"'b1)/' $< > $(REVISION_TEST)/folded.v
	sed '/u_revision\.g_bit\[2\]\.g_low\.u_tie/ s/TIELOx1/TIEHIx1/; /\.L(\\u_cfg_regs\.revision\[2\] )/ s/\.L(/.H(/' $< > $(REVISION_TEST)/flipped.v
	sed '/u_revision\.g_bit\[15\]\.g_low\.u_tie/,/);/d' $< > $(REVISION_TEST)/missing.v
	for entry in folded:bit_0:_.*_drives_nothing flipped:bit_2:_.*_needs_TIELO missing:bit_15_has_no_tie_cell; do \
	  case=$${entry%%:*}; finding=$${entry#*:}; finding=$${finding//_/ }; \
	  ! cmp -s $(REVISION_TEST)/$$case.v $< || { echo "$$case: the edit did not apply"; exit 1; }; \
	  if python3 scripts/revision_ties.py $(REVISION_TEST)/$$case.v --models $(NETLIST_MODELS) --revision $(REVISION) \
	       > $(REVISION_TEST)/$$case.log 2>&1; then \
	    echo "$$case: the check passed a bad netlist"; exit 1; \
	  fi; \
	  grep "^revision ties: $$finding" $(REVISION_TEST)/$$case.log \
	    || { echo "$$case: the check failed for another reason"; tail -5 $(REVISION_TEST)/$$case.log; exit 1; }; \
	done
	@echo "revision-ties-test: the check refused all three bad netlists"

# Power of each shape workload and of the idle window on the built layout,
# each in a sign-off run of its own, and their tables by unit and kind. The
# idle window lies in the 16x16 workload run.
POWER_WORKLOADS := workload workload_16x8 workload_8x16 workload_8x8

# The idle run judges its 45 mW goal. The goals check fails on every goal whose
# figure the run does not measure, so the bench and placement checks run as well
# for the cycle and die goals of the limits.
IDLE_CHECKS := power,placement,bench,goals

.PHONY: power-runs

power-runs: $(DESIGN_BUILD)/final.gds
	mkdir -p $(SIGNOFF_OUT)
	for run in $(POWER_WORKLOADS); do \
	  signoff run $(CONFIG) --only power -j $(JOBS) -D power_run="+test=$$run" --out $(SIGNOFF_OUT)/power_$$run \
	    > $(SIGNOFF_OUT)/power_$$run.log 2>&1 || { tail -20 $(SIGNOFF_OUT)/power_$$run.log; exit 1; }; \
	  python3 scripts/power_table.py $(SIGNOFF_OUT)/power_$$run --def $(DESIGN_BUILD)/final.def \
	    > $(SIGNOFF_OUT)/power_$$run.rst || exit 1; \
	  grep -h "figures: power_mw" $(SIGNOFF_OUT)/power_$$run.log; \
	done
	signoff run signoff/weaver_dmvr_idle.toml --only $(IDLE_CHECKS) -v -j $(JOBS) -D power_run="+test=workload" \
	  --out $(SIGNOFF_OUT)/power_idle > $(SIGNOFF_OUT)/power_idle.log 2>&1 || { tail -20 $(SIGNOFF_OUT)/power_idle.log; exit 1; }
	python3 scripts/power_table.py $(SIGNOFF_OUT)/power_idle --def $(DESIGN_BUILD)/final.def > $(SIGNOFF_OUT)/power_idle.rst
	grep -h "figures: power_mw\|goals\|pass power_mw" $(SIGNOFF_OUT)/power_idle.log

# Comparison of two hand-off netlists from reset, as release 1.4 was compared with release 1.3:
# a miter of the two in Yosys, proved by ABC, in one run for each of cfg_addr[2], [3] and [4]
# held at 1. tools/README.rst says what the runs leave out. Each run takes one core and up to
# an hour, so the three run side by side.
OLD_NETLIST ?=
NEW_NETLIST ?=
COMPARE_DIR := build/compare
COMPARE_BITS := 2 3 4

.PHONY: compare-netlists compare-netlists-test

compare-netlists:
	@for netlist in "$(OLD_NETLIST)" "$(NEW_NETLIST)"; do \
	  test -n "$$netlist" -a -f "$$netlist" || { echo "compare-netlists: OLD_NETLIST and NEW_NETLIST must name the two hand-off netlists"; exit 1; }; \
	done
	mkdir -p $(COMPARE_DIR)
	for bit in $(COMPARE_BITS); do \
	  ( PLATFORM_DIR=$(PLATFORM_DIR) scripts/eco_equiv_abc.sh $(COMPARE_DIR)/addr$$bit $(OLD_NETLIST) $(NEW_NETLIST) $$bit \
	    > $(COMPARE_DIR)/addr$$bit.log 2>&1; echo $$? > $(COMPARE_DIR)/addr$$bit.status ) & \
	done; wait
	status=0; \
	for bit in $(COMPARE_BITS); do \
	  result=$$(cat $(COMPARE_DIR)/addr$$bit.status); \
	  echo "cfg_addr[$$bit] held at 1: exit $$result"; \
	  grep -h "^eco_equiv_abc:\|^miter:\|^lemma" $(COMPARE_DIR)/addr$$bit.log; \
	  test "$$result" = 0 || status=1; \
	done; \
	exit $$status
	@echo "compare-netlists: PASS, the new netlist equals the old one from reset with each of cfg_addr[2], [3] and [4] at 1"

# A copy of the new netlist whose freeze flop reads 1 must give a counterexample (exit 1, not 2).
COMPARE_STUCK_NETLIST := $(COMPARE_DIR)/freeze_stuck/weaver_dmvr.v

compare-netlists-test:
	@for netlist in "$(OLD_NETLIST)" "$(NEW_NETLIST)"; do \
	  test -n "$$netlist" -a -f "$$netlist" || { echo "compare-netlists-test: OLD_NETLIST and NEW_NETLIST must name the two hand-off netlists"; exit 1; }; \
	done
	mkdir -p $(dir $(COMPARE_STUCK_NETLIST))
	python3 scripts/eco_stuck_netlist.py $(NEW_NETLIST) $(COMPARE_STUCK_NETLIST)
	PLATFORM_DIR=$(PLATFORM_DIR) scripts/eco_equiv_abc.sh $(COMPARE_DIR)/freeze_stuck/equiv_abc $(OLD_NETLIST) \
	  $(COMPARE_STUCK_NETLIST) 2 > $(COMPARE_DIR)/freeze_stuck/equiv_abc.log 2>&1; \
	result=$$?; \
	grep -h "^eco_equiv_abc:\|^lemma\|asserted in frame\|cex is" $(COMPARE_DIR)/freeze_stuck/equiv_abc.log; \
	test $$result -eq 1 || { echo "compare-netlists-test: exit $$result on the stuck freeze bit, expected 1"; exit 1; }
	@echo "compare-netlists-test: PASS, the stuck freeze bit gives a counterexample"

# Placed cells by kind and by unit with their area, at placement, after the
# clock tree and final, against the synthesized netlist. The final figure must
# agree with the utilization report.
.PHONY: area-kinds

area-kinds: utilization
	python3 scripts/cell_kinds.py $(DESIGN_BUILD)/place.def $(DESIGN_BUILD)/cts.def $(DESIGN_BUILD)/final.def \
	  --labels placement "clock tree" final --synth $(DESIGN_BUILD)/synth.v \
	  --utilization $(DESIGN_BUILD)/reports/utilization_final.rpt > $(DESIGN_BUILD)/reports/area_kinds.rst \
	  || { rm -f $(DESIGN_BUILD)/reports/area_kinds.rst; exit 1; }
	cat $(DESIGN_BUILD)/reports/area_kinds.rst
