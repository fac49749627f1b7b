# Synthesis, equivalence and layout through placement, included by the top Makefile.
# tools/README.rst lists which program runs each step.

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 8
LANES ?= 2

DESIGN_BUILD := $(CURDIR)/build/weaver_dmvr
SDC_FUNC := $(CURDIR)/constraints/weaver_dmvr_func.sdc
SDC_SHIFT := $(CURDIR)/constraints/weaver_dmvr_shift.sdc
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SS_LIBERTY := $(foreach vt,RVT LVT,$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
              $(LIB_DIR)/fakeregfile_128x64.lib

FLOW_COMMON := flow/settings.tcl flow/dont_use.tcl flow/load.tcl $(SDC_FUNC)
FLOW_ENV := PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) BUILD_DIR=$(DESIGN_BUILD) \
            NETLIST=$(DESIGN_BUILD)/synth.v SDC_FILE=$(SDC_FUNC)
PNR := $(FLOW_ENV) laypnr -threads $(THREADS) -exit

.PHONY: synth equiv equiv-place floorplan place ci-place ci-checks ci-checks-test equiv-ci check-floorplan check-floorplan-test FORCE

# A stage reruns when the content of its inputs changes, not their dates. Its stamp holds the
# hashes of the inputs and settings, and is rewritten only when these differ.
define content_stamp
	@mkdir -p $(@D)
	@{ echo "$(2)"; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# synthesis
$(DESIGN_BUILD)/synth.stamp: FORCE
	$(call content_stamp,$(RTL_FILES) tools/synth.tcl flow/dont_use.tcl $(SDC_FUNC),LANES=$(LANES) $(shell gatesyn --version))

$(DESIGN_BUILD)/synth.v: $(DESIGN_BUILD)/synth.stamp
	rm -rf $(DESIGN_BUILD)/stages
	cd $(DESIGN_BUILD) && PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) SDC=$(SDC_FUNC) \
	  gatesyn $(CURDIR)/tools/synth.tcl $(DESIGN_BUILD) $(LANES) $(addprefix $(CURDIR)/,$(RTL_FILES)) \
	  > $(DESIGN_BUILD)/synth.log 2>&1 || { tail -20 $(DESIGN_BUILD)/synth.log; exit 1; }
	python3 flow/count_cells.py $@ --liberty $(SS_LIBERTY) > $(DESIGN_BUILD)/synth_units.txt
	cat $(DESIGN_BUILD)/synth_units.txt

synth: $(DESIGN_BUILD)/synth.v

# equivalence of the synthesized and the placed netlist with the RTL, scan held off
equiv: $(DESIGN_BUILD)/synth.v
	PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) tools/eqcheck_run.sh $(DESIGN_BUILD)/eq_synth \
	  $(DESIGN_BUILD)/synth.v $(DESIGN_BUILD)/stages $(LANES) $(RTL_FILES)

equiv-place: $(DESIGN_BUILD)/place.odb
	PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) tools/eqcheck_run.sh $(DESIGN_BUILD)/eq_place \
	  $(DESIGN_BUILD)/place.v $(DESIGN_BUILD)/stages $(LANES) $(RTL_FILES)

# floorplan, with taps, grid and scan flops
$(DESIGN_BUILD)/floorplan.stamp: $(DESIGN_BUILD)/synth.v FORCE
	$(call content_stamp,$< flow/floorplan.tcl flow/pdn.tcl flow/spares.tcl flow/scan_swap.tcl $(FLOW_COMMON),$(CORE_ROWS) $(CORE_SITES) $(shell laypnr -version))

$(DESIGN_BUILD)/floorplan.odb: $(DESIGN_BUILD)/floorplan.stamp
	$(PNR) flow/floorplan.tcl > $(DESIGN_BUILD)/floorplan.log 2>&1 || { tail -20 $(DESIGN_BUILD)/floorplan.log; exit 1; }

$(DESIGN_BUILD)/floorplan.def: $(DESIGN_BUILD)/floorplan.odb ;

floorplan: $(DESIGN_BUILD)/floorplan.odb

# placement: first global placement and scan stitching, timing-driven placement and repair, detailed placement
$(DESIGN_BUILD)/place_global.stamp: $(DESIGN_BUILD)/floorplan.odb FORCE
	$(call content_stamp,$< flow/place_global.tcl flow/scan_stitch.tcl flow/scan_sync.tcl $(FLOW_COMMON),)

$(DESIGN_BUILD)/place_global.odb: $(DESIGN_BUILD)/place_global.stamp
	$(PNR) flow/place_global.tcl > $(DESIGN_BUILD)/place_global.log 2>&1 || { tail -20 $(DESIGN_BUILD)/place_global.log; exit 1; }

$(DESIGN_BUILD)/place_global.def $(DESIGN_BUILD)/place_global.v: $(DESIGN_BUILD)/place_global.odb ;

$(DESIGN_BUILD)/place_timing.stamp: $(DESIGN_BUILD)/place_global.odb FORCE
	$(call content_stamp,$< flow/place_timing.tcl $(FLOW_COMMON),)

$(DESIGN_BUILD)/place_timing.odb: $(DESIGN_BUILD)/place_timing.stamp
	$(PNR) flow/place_timing.tcl > $(DESIGN_BUILD)/place_timing.log 2>&1 || { tail -20 $(DESIGN_BUILD)/place_timing.log; exit 1; }

$(DESIGN_BUILD)/place.stamp: $(DESIGN_BUILD)/place_timing.odb FORCE
	$(call content_stamp,$< flow/place_detail.tcl flow/report_place.tcl flow/unit_table.tcl flow/vt.tcl $(FLOW_COMMON),)

$(DESIGN_BUILD)/place.odb: $(DESIGN_BUILD)/place.stamp
	$(PNR) flow/place_detail.tcl > $(DESIGN_BUILD)/place.log 2>&1 || { tail -20 $(DESIGN_BUILD)/place.log; exit 1; }
	cat $(DESIGN_BUILD)/reports/place_summary.rpt $(DESIGN_BUILD)/reports/place_units.rpt

$(DESIGN_BUILD)/place.def $(DESIGN_BUILD)/place.v: $(DESIGN_BUILD)/place.odb ;

place: $(DESIGN_BUILD)/place.odb

# CI: the flow through global placement, its checks in both modes, the floorplan check and
# equivalence of its netlist with the RTL
ci-checks: $(DESIGN_BUILD)/place_global.odb
	$(PNR) flow/ci_checks.tcl > $(DESIGN_BUILD)/ci_func.log 2>&1 || { tail -30 $(DESIGN_BUILD)/ci_func.log; exit 1; }
	$(FLOW_ENV) SDC_FILE=$(SDC_SHIFT) laypnr -threads $(THREADS) -exit flow/ci_checks.tcl \
	  > $(DESIGN_BUILD)/ci_shift.log 2>&1 || { tail -30 $(DESIGN_BUILD)/ci_shift.log; exit 1; }
	python3 tools/scan_log.py $(addprefix $(DESIGN_BUILD)/,floorplan.log place_global.log ci_func.log ci_shift.log)

equiv-ci: $(DESIGN_BUILD)/place_global.odb
	PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) tools/eqcheck_run.sh $(DESIGN_BUILD)/eq_ci \
	  $(DESIGN_BUILD)/place_global.v $(DESIGN_BUILD)/stages $(LANES) $(RTL_FILES)

ci-place: ci-checks check-floorplan equiv-ci

# The CI checks must fail on each kind of fault: a constraint that matches nothing, an
# unconstrained endpoint, an overlapping macro, a cell cut off its supply, and three spare
# faults from scripts/spare_faults.tcl: a spare flop behind a clock gate, a spare gate input
# left open and a spare tie cell without dont_touch.
CI_TEST := $(DESIGN_BUILD)/ci_checks_test
CI_SPARE_FAULTS := spare_gated:clocked_through spare_untied:is_on_no_tie_cell spare_touchable:is_not_dont
ci-checks-test: $(DESIGN_BUILD)/place_global.odb
	rm -rf $(CI_TEST) && mkdir -p $(CI_TEST)/macro $(CI_TEST)/supply
	{ cat $(SDC_FUNC); echo 'set_false_path -from [get_ports no_such_port]'; } > $(CI_TEST)/unmatched.sdc
	sed '/set_output_delay .*north_out/d' $(SDC_FUNC) > $(CI_TEST)/open_outputs.sdc
	printf '%s\n' 'source flow/settings.tcl' 'source flow/load.tcl' 'read_db $$::env(SOURCE_DB)' \
	  'set macros [lmap i [[ord::get_db_block] getInsts] {expr {[[$$i getMaster] isBlock] ? $$i : [continue]}}]' \
	  'lassign [[lindex $$macros 0] getLocation] x y' '[lindex $$macros 1] setPlacementStatus PLACED' \
	  '[lindex $$macros 1] setLocation [expr {$$x + 2000}] $$y' '[lindex $$macros 1] setPlacementStatus FIRM' \
	  'write_db $$build/place_global.odb' > $(CI_TEST)/macro.tcl
	printf '%s\n' 'source flow/settings.tcl' 'source flow/load.tcl' 'read_db $$::env(SOURCE_DB)' \
	  'foreach i [[ord::get_db_block] getInsts] { if {[string match SDFH* [[$$i getMaster] getName]]} { [$$i findITerm VDD] disconnect; break } }' \
	  'write_db $$build/place_global.odb' > $(CI_TEST)/supply.tcl
	for fault in macro supply; do \
	  $(FLOW_ENV) BUILD_DIR=$(CI_TEST)/$$fault SOURCE_DB=$(DESIGN_BUILD)/place_global.odb laypnr -exit $(CI_TEST)/$$fault.tcl \
	    > $(CI_TEST)/$$fault.make.log 2>&1 || { tail -5 $(CI_TEST)/$$fault.make.log; exit 1; }; \
	done
	{ $(FLOW_ENV) SDC_FILE=$(CI_TEST)/unmatched.sdc laypnr -exit flow/ci_checks.tcl > $(CI_TEST)/unmatched.log 2>&1 || true; } \
	  && ! python3 tools/scan_log.py $(CI_TEST)/unmatched.log
	! $(FLOW_ENV) SDC_FILE=$(CI_TEST)/open_outputs.sdc laypnr -exit flow/ci_checks.tcl > $(CI_TEST)/open_outputs.log 2>&1
	grep -m3 'CI check failed: func: .*unconstrained' $(CI_TEST)/open_outputs.log
	! $(FLOW_ENV) BUILD_DIR=$(CI_TEST)/macro laypnr -exit flow/ci_checks.tcl > $(CI_TEST)/macro.log 2>&1
	grep -m3 'CI check failed: macro' $(CI_TEST)/macro.log
	! $(FLOW_ENV) BUILD_DIR=$(CI_TEST)/supply laypnr -exit flow/ci_checks.tcl > $(CI_TEST)/supply.log 2>&1
	grep -m3 'CI check failed: supply' $(CI_TEST)/supply.log
	for entry in $(CI_SPARE_FAULTS); do \
	  fault=$${entry%%:*}; finding=$${entry#*:}; finding=$${finding//_/ }; mkdir -p $(CI_TEST)/$$fault; \
	  $(FLOW_ENV) FAULT=$$fault SOURCE_DB=$(DESIGN_BUILD)/place_global.odb FAULT_DB=$(CI_TEST)/$$fault/place_global.odb \
	    laypnr -exit scripts/spare_faults.tcl > $(CI_TEST)/$$fault.make.log 2>&1 || { tail -5 $(CI_TEST)/$$fault.make.log; exit 1; }; \
	  if $(FLOW_ENV) BUILD_DIR=$(CI_TEST)/$$fault laypnr -exit flow/ci_checks.tcl > $(CI_TEST)/$$fault.log 2>&1; then \
	    echo "$$fault: the CI checks passed a bad database"; exit 1; \
	  fi; \
	  grep -m3 "CI check failed: spare .*$$finding" $(CI_TEST)/$$fault.log \
	    || { echo "$$fault: the CI checks failed without the finding '$$finding'"; tail -5 $(CI_TEST)/$$fault.log; exit 1; }; \
	done
	@echo "the CI checks refused all seven faults"

# floorplan and scan targets, and the check's own failure on a bad floorplan
check-floorplan: $(DESIGN_BUILD)/place_global.odb
	PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DEF=$(DESIGN_BUILD)/place_global.def CHECK_SDC=$(SDC_FUNC) \
	  openroad -exit -no_init scripts/check_floorplan.tcl

# Nine floorplans that the check must refuse, each for its own finding: one prediction buffer
# turned to face away from its pin channel, one channel blockage moved off its channel, the top
# row of the fixed outline removed, the upper half of the rows removed, which puts the cells
# above the placement density, the first scan input in the netlist left open, and four spare
# faults from scripts/spare_faults.tcl: a group short of one cell, the groups of two grid
# columns moved onto their neighbours, a spare cell left free to move, and a spare flop taken
# out of its chain. An underscore in a finding stands for a space.
CHECK_TEST := $(DESIGN_BUILD)/check_floorplan_test
CHECK_SPARE_FAULTS := spare_missing spare_far spare_placed spare_off_chain
CHECK_FAULTS := flipped_macro:FAIL open_channel:FAIL one_row_less:not_the_fixed_$(CORE_ROWS)_rows \
  half_rows:above_the_placement_density open_scan_input:does_not_end_on spare_missing:spare_group_g05_lacks \
  spare_far:from_the_nearest_spare_group spare_placed:is_PLACED,_not_fixed spare_off_chain:not_on_a_core_chain
check-floorplan-test: $(DESIGN_BUILD)/place_global.odb
	mkdir -p $(CHECK_TEST)
	for fault in $(CHECK_SPARE_FAULTS); do \
	  PLATFORM_DIR=$(PLATFORM_DIR) FAULT=$$fault SOURCE_DEF=$(DESIGN_BUILD)/place_global.def FAULT_DEF=$(CHECK_TEST)/$$fault.def \
	    openroad -exit -no_init scripts/spare_faults.tcl > $(CHECK_TEST)/$$fault.make.log 2>&1 \
	    || { tail -5 $(CHECK_TEST)/$$fault.make.log; exit 1; }; \
	done
	sed -E '/u_pred_bank0\.u_macro fakeregfile_128x64/ s/\) N ;/) FN ;/' $(DESIGN_BUILD)/place_global.def > $(CHECK_TEST)/flipped_macro.def
	sed -E '0,/- PLACEMENT RECT/ s/- PLACEMENT RECT .*/- PLACEMENT RECT ( 4320 4320 ) ( 4330 4330 ) ;/' $(DESIGN_BUILD)/place_global.def > $(CHECK_TEST)/open_channel.def
	awk '/^ROW /{ if ($$5 + 0 > top) top = $$5 + 0 } { lines[NR] = $$0 } END { for (i = 1; i <= NR; i++) { split(lines[i], f, " "); if (!(f[1] == "ROW" && f[5] + 0 == top)) print lines[i] } }' \
	  $(DESIGN_BUILD)/place_global.def > $(CHECK_TEST)/one_row_less.def
	awk '!(/^ROW / && $$5 + 0 >= 37800)' $(DESIGN_BUILD)/place_global.def > $(CHECK_TEST)/half_rows.def
	sed -E '0,/\( [^ ]+ SI \)/ s/\( [^ ]+ SI \)//' $(DESIGN_BUILD)/place_global.def > $(CHECK_TEST)/open_scan_input.def
	for entry in $(CHECK_FAULTS); do \
	  case=$${entry%%:*}; finding=$$(echo $${entry#*:} | tr '_' ' '); \
	  ! cmp -s $(CHECK_TEST)/$$case.def $(DESIGN_BUILD)/place_global.def || { echo "$$case: the edit did not apply"; exit 1; }; \
	  if PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DEF=$(CHECK_TEST)/$$case.def CHECK_SDC=$(SDC_FUNC) \
	       openroad -exit -no_init scripts/check_floorplan.tcl > $(CHECK_TEST)/$$case.log 2>&1; then \
	    echo "$$case: the check passed a bad floorplan"; exit 1; \
	  fi; \
	  grep '^FAIL' $(CHECK_TEST)/$$case.log | grep "$$finding" \
	    || { echo "$$case: the check failed without the finding '$$finding'"; tail -5 $(CHECK_TEST)/$$case.log; exit 1; }; \
	done
	@echo "check_floorplan refused all nine bad floorplans"

# eqcheck's job for the comparison of two hand-off netlists from reset (compare-netlists in the
# top Makefile). It gave no answer for release 1.4 against release 1.3 (exit 2 in every run, see
# tools/eco_equiv_runs.rst), so the open stand-in of compare-netlists is the one that counts.
# eqcheck runs a certificate checker and a watcher beside its search threads, which took a
# run set to 3 threads to about 4 cores, so it gets one thread less than the layout.
# The request fields of the register port have no reset and load at the first launch, so
# their value after the reset is left for eqcheck to pick, as its first verdict suggested.
COMPARE_CHECKER_DIR := $(CURDIR)/build/compare/checker
COMPARE_CHECKER_ENV := PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(shell echo $$(( $(THREADS) > 1 ? $(THREADS) - 1 : 1 ))) \
                       UNSET_REGISTERS=chosen_after_reset

.PHONY: compare-netlists-checker compare-netlists-checker-test

compare-netlists-checker:
	@for netlist in "$(OLD_NETLIST)" "$(NEW_NETLIST)"; do \
	  test -n "$$netlist" -a -f "$$netlist" || { echo "compare-netlists-checker: OLD_NETLIST and NEW_NETLIST must name the two hand-off netlists"; exit 1; }; \
	done
	mkdir -p $(COMPARE_CHECKER_DIR)
	status=0; \
	for bit in $(COMPARE_BITS); do \
	  $(COMPARE_CHECKER_ENV) tools/eco_equiv.sh $(COMPARE_CHECKER_DIR)/addr$$bit $(OLD_NETLIST) $(NEW_NETLIST) $$bit \
	    > $(COMPARE_CHECKER_DIR)/addr$$bit.log 2>&1; \
	  result=$$?; \
	  echo "cfg_addr[$$bit] held at 1: exit $$result"; \
	  grep -h "Verdict\|Found difference\|assumes\|points that differ" $(COMPARE_CHECKER_DIR)/addr$$bit.log | head -6; \
	  test $$result -eq 0 || status=1; \
	done; \
	exit $$status
	@echo "compare-netlists-checker: PASS, the new netlist equals the old one from reset with each of cfg_addr[2], [3] and [4] at 1"

# The same job on the copy of the new netlist whose freeze flop reads 1 must end in exit 1, not 2.
compare-netlists-checker-test:
	@for netlist in "$(OLD_NETLIST)" "$(NEW_NETLIST)"; do \
	  test -n "$$netlist" -a -f "$$netlist" || { echo "compare-netlists-checker-test: OLD_NETLIST and NEW_NETLIST must name the two hand-off netlists"; exit 1; }; \
	done
	mkdir -p $(COMPARE_CHECKER_DIR)/freeze_stuck
	python3 scripts/eco_stuck_netlist.py $(NEW_NETLIST) $(COMPARE_CHECKER_DIR)/freeze_stuck/weaver_dmvr.v
	$(COMPARE_CHECKER_ENV) tools/eco_equiv.sh $(COMPARE_CHECKER_DIR)/freeze_stuck/job $(OLD_NETLIST) \
	  $(COMPARE_CHECKER_DIR)/freeze_stuck/weaver_dmvr.v 2 > $(COMPARE_CHECKER_DIR)/freeze_stuck/equiv.log 2>&1; \
	result=$$?; \
	grep -h "Verdict\|Found difference\|points that differ" $(COMPARE_CHECKER_DIR)/freeze_stuck/equiv.log | head -6; \
	test $$result -eq 1 || { echo "compare-netlists-checker-test: exit $$result on the stuck freeze bit, expected 1"; exit 1; }
	@echo "compare-netlists-checker-test: PASS, the stuck freeze bit is found different"

FORCE:
