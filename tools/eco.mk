# Release 1.4 functional ECO on the release 1.3 layout: synthesis of the patched RTL, the
# changed registers, the layout stage on the routed database, fill and GDS, hand-off views.
# Included by the top Makefile after tools.mk and backend.mk. The base's own eco stage is the
# post-route repair of flow/eco.tcl; nothing here writes into build/weaver_dmvr.

ECO_DIR := $(CURDIR)/build/eco
ECO_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')
ECO_ENV := PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) BUILD_DIR=$(ECO_DIR) NETLIST=$(ECO_DIR)/synth.v \
           SDC_FILE=$(SDC_FUNC) FUNC_SDC=$(SDC_FUNC) SHIFT_SDC=$(SDC_SHIFT)
ECO_PNR := $(ECO_ENV) laypnr -threads $(THREADS) -exit

.PHONY: eco-synth eco-compare eco-compare-test eco-layout eco-layout-test eco-finish eco-views eco-equiv-rtl eco-scan-sim

# synthesis of the patched RTL, with the base's script and settings
$(ECO_DIR)/synth.stamp: eco-sources FORCE
	$(call content_stamp,$(ECO_RTL_FILES) tools/synth.tcl flow/dont_use.tcl $(SDC_FUNC),LANES=$(LANES) $(shell gatesyn --version))

$(ECO_DIR)/synth.v: $(ECO_DIR)/synth.stamp
	rm -rf $(ECO_DIR)/stages
	cd $(ECO_DIR) && PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) SDC=$(SDC_FUNC) \
	  gatesyn $(CURDIR)/tools/synth.tcl $(ECO_DIR) $(LANES) $(addprefix $(CURDIR)/,$(ECO_RTL_FILES)) \
	  > $(ECO_DIR)/synth.log 2>&1 || { tail -20 $(ECO_DIR)/synth.log; exit 1; }
	python3 flow/count_cells.py $@ --liberty $(SS_LIBERTY) > $(ECO_DIR)/synth_units.txt
	cat $(ECO_DIR)/synth_units.txt

eco-synth: $(ECO_DIR)/synth.v

# Changed registers: eqcheck pairs the registers of the two netlists by name and names the ones
# whose next state differs and the new ones; the registers whose cones read a new one are found
# in the patched netlist, with the cones to copy.
$(ECO_DIR)/compare.stamp: $(ECO_DIR)/synth.v $(DESIGN_BUILD)/synth.v FORCE
	$(call content_stamp,$(DESIGN_BUILD)/synth.v $(ECO_DIR)/synth.v tools/eco_compare.sh scripts/eco_cones.py scripts/scan_chains.py,$(shell eqcheck --version))

$(ECO_DIR)/changed_registers.txt: $(ECO_DIR)/compare.stamp | sim-models
	PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) tools/eco_compare.sh $(ECO_DIR)/compare \
	  $(DESIGN_BUILD)/synth.v $(ECO_DIR)/synth.v $(ECO_DIR)/compare_points.txt \
	  > $(ECO_DIR)/compare.log 2>&1 || { tail -20 $(ECO_DIR)/compare.log; exit 1; }
	cat $(ECO_DIR)/compare.log
	python3 scripts/eco_cones.py $(ECO_DIR)/synth.v $(ECO_DIR)/compare_points.txt --models $(NETLIST_MODELS) \
	  --registers $@ --cones $(ECO_DIR)/cones.txt --report $(ECO_DIR)/cones.rpt

$(ECO_DIR)/cones.txt $(ECO_DIR)/cones.rpt: $(ECO_DIR)/changed_registers.txt ;

eco-compare: $(ECO_DIR)/changed_registers.txt

# the layout stage on the base's routed and repaired database, before fill
$(ECO_DIR)/layout.stamp: $(DESIGN_BUILD)/eco.odb $(ECO_DIR)/cones.txt FORCE
	$(call content_stamp,$(DESIGN_BUILD)/eco.odb $(ECO_DIR)/cones.txt flow/functional_eco.tcl flow/functional_eco_checks.tcl \
	  flow/via_clearance.tcl \
	  $(BACKEND_COMMON),$(shell laypnr -version))

$(ECO_DIR)/functional_eco.odb: $(ECO_DIR)/layout.stamp
	$(ECO_ENV) BASE_DB=$(DESIGN_BUILD)/eco.odb ECO_CONES=$(ECO_DIR)/cones.txt laypnr -threads $(THREADS) -exit \
	  flow/functional_eco.tcl > $(ECO_DIR)/functional_eco.log 2>&1 || { tail -30 $(ECO_DIR)/functional_eco.log; exit 1; }
	cat $(ECO_DIR)/reports/functional_eco_changes.rpt

eco-layout: $(ECO_DIR)/functional_eco.odb

# The stage's own checks must refuse a start cell moved, one resized and a net left without wires.
eco-layout-test: $(ECO_DIR)/functional_eco.odb scripts/functional_eco_check_test.tcl
	$(ECO_PNR) scripts/functional_eco_check_test.tcl > $(ECO_DIR)/functional_eco_check_test.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/functional_eco_check_test.log; exit 1; }
	grep -A3 '^moved:' $(ECO_DIR)/functional_eco_check_test.log

# The frozen start for the sign-off's comparison, kept apart from the ECO's own outputs.
$(ECO_DIR)/start.def: $(DESIGN_BUILD)/final.gds
	cp $(DESIGN_BUILD)/final.def $@

# Fill, final database, DEF and GDS by the base's finish script, which reads eco.odb in its
# build folder, so the ECO's database is linked there under that name.
$(ECO_DIR)/finish.stamp: $(ECO_DIR)/functional_eco.odb FORCE
	$(call content_stamp,$< flow/finish.tcl flow/merge_gds.py flow/settings.tcl,$(shell laypnr -version) $(shell klayout -v))

$(ECO_DIR)/final.gds: $(ECO_DIR)/finish.stamp $(ECO_DIR)/start.def
	ln -sfn functional_eco.odb $(ECO_DIR)/eco.odb
	$(ECO_PNR) flow/finish.tcl > $(ECO_DIR)/finish.log 2>&1 || { tail -30 $(ECO_DIR)/finish.log; exit 1; }

eco-finish: $(ECO_DIR)/final.gds

# hand-off views, timing reports, Vt shares and the chain trace of the ECO's netlist
ECO_VIEW_DIR := $(ECO_DIR)/views
ECO_REPORTS := $(ECO_VIEW_DIR)/reports
ECO_TIMING_REPORTS := $(foreach scene,func_ss func_ff shift_ss shift_ff,$(ECO_REPORTS)/timing_$(scene).rpt)

$(ECO_VIEW_DIR)/weaver_dmvr_%.lib: $(ECO_DIR)/final.gds flow/views.tcl $(BACKEND_COMMON)
	VIEW_CORNER=$(shell echo $* | tr a-z A-Z) $(ECO_PNR) flow/views.tcl > $(ECO_DIR)/views_$*.log 2>&1 \
	  || { tail -30 $(ECO_DIR)/views_$*.log; exit 1; }

$(ECO_REPORTS)/timing_%.rpt: $(ECO_DIR)/final.gds scripts/timing_report.tcl scripts/port_groups.tcl $(BACKEND_COMMON)
	TIMING_MODE=$(word 1,$(subst _, ,$*)) TIMING_CORNER=$(word 2,$(subst _, ,$*)) REPORT_DIR=$(ECO_REPORTS) \
	  $(ECO_PNR) scripts/timing_report.tcl > $(ECO_DIR)/timing_$*.log 2>&1 \
	  || { rm -f $@; tail -30 $(ECO_DIR)/timing_$*.log; exit 1; }

$(ECO_REPORTS)/scan_chains.rpt: $(ECO_VIEW_DIR)/weaver_dmvr_ss.lib scripts/scan_chains.py | sim-models
	mkdir -p $(ECO_REPORTS)
	python3 scripts/scan_chains.py $(ECO_VIEW_DIR)/weaver_dmvr.v --models $(NETLIST_MODELS) > $@.new 2>&1 \
	  || { cat $@.new; exit 1; }
	mv $@.new $@

eco-views: $(ECO_VIEW_DIR)/weaver_dmvr_ss.lib $(ECO_VIEW_DIR)/weaver_dmvr_ff.lib $(ECO_TIMING_REPORTS) $(ECO_REPORTS)/scan_chains.rpt
	mkdir -p $(ECO_REPORTS)
	tclsh scripts/vt_share.tcl $(ECO_VIEW_DIR)/weaver_dmvr.v $(ECO_REPORTS)/vt_share.rpt
	cp $(ECO_DIR)/final.gds $(ECO_VIEW_DIR)/weaver_dmvr.gds
	cat $(ECO_REPORTS)/scan_chains.rpt
	grep -h '^worst' $(ECO_TIMING_REPORTS)

# The comparison must refuse a patched netlist with a change that only the new registers hide:
# a copy in which two bits of the first counter trade their D inputs. The first job leaves those
# points uncompared, and the job with the new registers held at 0 must find them.
ECO_COMPARE_TEST := $(ECO_DIR)/compare_test

eco-compare-test: $(ECO_DIR)/changed_registers.txt
	rm -rf $(ECO_COMPARE_TEST) && mkdir -p $(ECO_COMPARE_TEST)
	python3 -c 'import re, sys; \
	  text = open(sys.argv[1]).read(); \
	  spans = [re.search(r"\\u_cfg_regs\.g_counter\[0\]\.low\[" + bit + r"\]\S* +\([^;]*?\.D\(([^()]*)\)", text, re.S).span(1) for bit in "01"]; \
	  (a0, a1), (b0, b1) = sorted(spans); \
	  open(sys.argv[2], "w").write(text[:a0] + text[b0:b1] + text[a1:b0] + text[a0:a1] + text[b1:])' \
	  $(ECO_DIR)/synth.v $(ECO_COMPARE_TEST)/swapped.v
	! cmp -s $(ECO_COMPARE_TEST)/swapped.v $(ECO_DIR)/synth.v
	! PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) tools/eco_compare.sh $(ECO_COMPARE_TEST)/work \
	  $(DESIGN_BUILD)/synth.v $(ECO_COMPARE_TEST)/swapped.v $(ECO_COMPARE_TEST)/points.txt > $(ECO_COMPARE_TEST)/swapped.log 2>&1
	grep -E '^eco_compare: .*held' $(ECO_COMPARE_TEST)/swapped.log
	@echo "the register comparison refused a change behind the new registers"

# the ECO's hand-off netlist against the patched RTL, scan held off, and a shift through every
# chain of it at the lengths and polarities that its trace finds
eco-equiv-rtl: $(ECO_VIEW_DIR)/weaver_dmvr_ss.lib
	PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) tools/eqcheck_run.sh $(ECO_DIR)/eq_final \
	  $(ECO_VIEW_DIR)/weaver_dmvr.v $(ECO_DIR)/stages $(LANES) $(ECO_RTL_FILES)

eco-scan-sim: $(ECO_VIEW_DIR)/weaver_dmvr_ss.lib
	$(MAKE) scan-sim SCAN_NETLIST=$(ECO_VIEW_DIR)/weaver_dmvr.v SIM_BUILD=$(ECO_DIR)/sim
