# Layout after placement: clock tree, routing, ECO, fill and GDS, hand-off views and reports.
# Included by the top Makefile after tools.mk, whose variables and content_stamp it uses.

BACKEND_ENV := $(FLOW_ENV) FUNC_SDC=$(SDC_FUNC) SHIFT_SDC=$(SDC_SHIFT)
BACKEND_PNR := $(BACKEND_ENV) laypnr -threads $(THREADS) -exit
BACKEND_COMMON := flow/settings.tcl flow/dont_use.tcl flow/corners.tcl flow/vt.tcl flow/unit_table.tcl $(SDC_FUNC) $(SDC_SHIFT)

# run a stage script with any extra settings, keep its log, show the tail on failure
define backend_stage
	$(3) $(BACKEND_PNR) $(1) > $(DESIGN_BUILD)/$(2).log 2>&1 || { tail -30 $(DESIGN_BUILD)/$(2).log; exit 1; }
endef

.PHONY: cts route eco finish views timing-reports timing-report-test picture clock-report utilization vt-share \
        spare-table spare-table-test route-margin route-margin-test model-check model-check-test backend-reports scan-reorder-test \
        hold-trace channel-margin channel-margin-test

# clock tree and repair
$(DESIGN_BUILD)/cts.stamp: $(DESIGN_BUILD)/place.odb FORCE
	$(call content_stamp,$< flow/cts.tcl flow/scan_reorder.tcl flow/scan_sync.tcl $(BACKEND_COMMON),$(shell laypnr -version))

$(DESIGN_BUILD)/cts.odb: $(DESIGN_BUILD)/cts.stamp
	$(call backend_stage,flow/cts.tcl,cts)

cts: $(DESIGN_BUILD)/cts.odb

# The reordering of the scan chains runs again on the clock tree database, once as it is, which
# must pass, and once with each fault put in before the rewiring, which must stop it: a flop
# dropped from chain 3, each synchronizer pair turned round, and each first stage moved to the
# end of its chain. An underscore in a finding stands for a space.
REORDER_TEST := $(DESIGN_BUILD)/scan_reorder_test
REORDER_FAULTS := lost_flop:chain_3_holds split_pair:splits_synchronizer_pair \
  first_stage_last:ends_on_synchronizer_first_stage

scan-reorder-test: $(DESIGN_BUILD)/cts.odb flow/scan_reorder.tcl flow/scan_sync.tcl scripts/scan_reorder_faults.tcl
	rm -rf $(REORDER_TEST) && mkdir -p $(REORDER_TEST)
	FAULT=none SOURCE_DB=$(DESIGN_BUILD)/cts.odb laypnr -threads $(THREADS) -exit scripts/scan_reorder_faults.tcl \
	  > $(REORDER_TEST)/none.log 2>&1 || { tail -20 $(REORDER_TEST)/none.log; exit 1; }
	grep 'synchronizer pairs kept whole' $(REORDER_TEST)/none.log
	for entry in $(REORDER_FAULTS); do \
	  fault=$${entry%%:*}; finding=$${entry#*:}; finding=$${finding//_/ }; \
	  if FAULT=$$fault SOURCE_DB=$(DESIGN_BUILD)/cts.odb laypnr -threads $(THREADS) -exit scripts/scan_reorder_faults.tcl \
	       > $(REORDER_TEST)/$$fault.log 2>&1; then \
	    echo "$$fault: the reordering passed a bad chain"; exit 1; \
	  fi; \
	  grep -m1 "scan reorder: .*$$finding" $(REORDER_TEST)/$$fault.log \
	    || { echo "$$fault: the reordering failed for another reason"; tail -5 $(REORDER_TEST)/$$fault.log; exit 1; }; \
	done
	@echo "the scan reordering refused all three bad chains"

# global and detailed routing
$(DESIGN_BUILD)/route.stamp: $(DESIGN_BUILD)/cts.odb FORCE
	$(call content_stamp,$< flow/route.tcl flow/via_clearance.tcl $(BACKEND_COMMON),$(shell laypnr -version))

$(DESIGN_BUILD)/route.odb: $(DESIGN_BUILD)/route.stamp
	$(call backend_stage,flow/route.tcl,route)

route: $(DESIGN_BUILD)/route.odb

# repair on extracted wires and Vt recovery
$(DESIGN_BUILD)/eco.stamp: $(DESIGN_BUILD)/route.odb FORCE
	$(call content_stamp,$< flow/eco.tcl flow/vt_recover.tcl flow/via_clearance.tcl $(BACKEND_COMMON),$(shell laypnr -version))

$(DESIGN_BUILD)/eco.odb: $(DESIGN_BUILD)/eco.stamp
	$(call backend_stage,flow/eco.tcl,eco)

eco: $(DESIGN_BUILD)/eco.odb

# fill, final database and DEF, GDS
$(DESIGN_BUILD)/finish.stamp: $(DESIGN_BUILD)/eco.odb FORCE
	$(call content_stamp,$< flow/finish.tcl flow/merge_gds.py flow/settings.tcl,$(shell laypnr -version) $(shell klayout -v))

$(DESIGN_BUILD)/final.gds: $(DESIGN_BUILD)/finish.stamp
	$(call backend_stage,flow/finish.tcl,finish)

finish: $(DESIGN_BUILD)/final.gds

# hand-off views, each corner's Liberty in a session of its own
VIEW_DIR := $(DESIGN_BUILD)/views

$(VIEW_DIR)/weaver_dmvr_ss.lib: $(DESIGN_BUILD)/final.gds flow/views.tcl $(BACKEND_COMMON)
	$(call backend_stage,flow/views.tcl,views_ss,VIEW_CORNER=SS)

$(VIEW_DIR)/weaver_dmvr_ff.lib: $(DESIGN_BUILD)/final.gds flow/views.tcl $(BACKEND_COMMON)
	$(call backend_stage,flow/views.tcl,views_ff,VIEW_CORNER=FF)

# Hand-off timing reports, each mode at SS and at FF in a session of its own. A report that
# misses a group is removed, so that make runs it again.
HANDOFF_REPORTS := $(VIEW_DIR)/reports
TIMING_REPORTS := $(foreach scene,func_ss func_ff shift_ss shift_ff,$(HANDOFF_REPORTS)/timing_$(scene).rpt)

$(HANDOFF_REPORTS)/timing_%.rpt: $(DESIGN_BUILD)/final.gds scripts/timing_report.tcl scripts/port_groups.tcl $(BACKEND_COMMON)
	TIMING_MODE=$(word 1,$(subst _, ,$*)) TIMING_CORNER=$(word 2,$(subst _, ,$*)) REPORT_DIR=$(HANDOFF_REPORTS) \
	  $(BACKEND_PNR) scripts/timing_report.tcl > $(DESIGN_BUILD)/timing_$*.log 2>&1 \
	  || { rm -f $@; tail -30 $(DESIGN_BUILD)/timing_$*.log; exit 1; }

timing-reports: $(TIMING_REPORTS)

# The timing report must fail on a port group without paths: here the north outputs, with their
# output delays taken out of a copy of the functional SDC.
TIMING_TEST := $(DESIGN_BUILD)/timing_report_test
timing-report-test: $(DESIGN_BUILD)/final.gds scripts/timing_report.tcl scripts/port_groups.tcl
	rm -rf $(TIMING_TEST) && mkdir -p $(TIMING_TEST)
	ln -s $(DESIGN_BUILD)/final.odb $(TIMING_TEST)/final.odb
	sed '/set_output_delay .*north_out/d' $(SDC_FUNC) > $(TIMING_TEST)/open_north.sdc
	! cmp -s $(TIMING_TEST)/open_north.sdc $(SDC_FUNC)
	! $(BACKEND_ENV) BUILD_DIR=$(TIMING_TEST) FUNC_SDC=$(TIMING_TEST)/open_north.sdc TIMING_MODE=func TIMING_CORNER=ss \
	  REPORT_DIR=$(TIMING_TEST) laypnr -threads $(THREADS) -exit scripts/timing_report.tcl > $(TIMING_TEST)/open_north.log 2>&1
	grep 'north outputs: no setup path' $(TIMING_TEST)/open_north.log
	@echo "the timing report refused a port group without paths"

views: $(VIEW_DIR)/weaver_dmvr_ss.lib $(VIEW_DIR)/weaver_dmvr_ff.lib timing-reports vt-share
	cp $(DESIGN_BUILD)/final.gds $(VIEW_DIR)/weaver_dmvr.gds
	ls -l $(VIEW_DIR) $(HANDOFF_REPORTS)

# layout picture, drawn by openroad since the router draws none
$(DESIGN_BUILD)/layout.png: $(DESIGN_BUILD)/final.gds flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(DESIGN_BUILD) \
	  openroad -exit -no_init flow/picture.tcl > $(DESIGN_BUILD)/picture.log 2>&1 \
	  || { tail -20 $(DESIGN_BUILD)/picture.log; exit 1; }

picture: $(DESIGN_BUILD)/layout.png

# reports on the final layout
clock-report: $(DESIGN_BUILD)/final.gds
	$(call backend_stage,scripts/clock_report.tcl,clock_report,STAGE=final)
	head -20 $(DESIGN_BUILD)/reports/clock_final.rpt

utilization: $(DESIGN_BUILD)/final.gds
	$(call backend_stage,scripts/utilization.tcl,utilization,STAGE=final)
	cat $(DESIGN_BUILD)/reports/utilization_final.rpt

# Hold buffers by the path they serve: the worst hold path through each one at the clock tree
# stage and on the final layout, and every scan link with the clocks of its two flops
HOLD_REPORTS := $(addprefix $(DESIGN_BUILD)/reports/,hold_trace_final.tsv hold_scan_links_final.tsv)

hold-trace: $(DESIGN_BUILD)/final.gds
	$(call backend_stage,scripts/hold_trace.tcl,hold_trace_cts,STAGE=cts)
	$(call backend_stage,scripts/hold_trace.tcl,hold_trace_final,STAGE=final)
	python3 scripts/hold_classes.py $(HOLD_REPORTS) --cts-trace $(DESIGN_BUILD)/reports/hold_trace_cts.tsv \
	  > $(DESIGN_BUILD)/reports/hold_classes.rst || { rm -f $(DESIGN_BUILD)/reports/hold_classes.rst; exit 1; }
	cat $(DESIGN_BUILD)/reports/hold_classes.rst

# spare groups with their places, contents and chains, which fails where a stage changed a spare cell
spare-table: $(DESIGN_BUILD)/final.gds
	$(call backend_stage,scripts/spare_table.tcl,spare_table,STAGE=final)
	tail -n 1 $(DESIGN_BUILD)/reports/spares.rpt

# The table must fail on two copies of the final database: a spare gate swapped to RVT, and a
# spare cell moved a site.
SPARE_TEST := $(DESIGN_BUILD)/spare_table_test
SPARE_FAULTS := spare_swapped:is_NAND2x1 spare_moved:does_not_abut

spare-table-test: $(DESIGN_BUILD)/final.gds scripts/spare_table.tcl scripts/spare_faults.tcl
	rm -rf $(SPARE_TEST) && mkdir -p $(SPARE_TEST)
	for entry in $(SPARE_FAULTS); do \
	  fault=$${entry%%:*}; finding=$${entry#*:}; finding=$${finding//_/ }; mkdir -p $(SPARE_TEST)/$$fault; \
	  FAULT=$$fault SOURCE_DB=$(DESIGN_BUILD)/final.odb FAULT_DB=$(SPARE_TEST)/$$fault/final.odb \
	    laypnr -threads $(THREADS) -exit scripts/spare_faults.tcl > $(SPARE_TEST)/$$fault.make.log 2>&1 \
	    || { tail -5 $(SPARE_TEST)/$$fault.make.log; exit 1; }; \
	  if BUILD_DIR=$(SPARE_TEST)/$$fault STAGE=final laypnr -threads $(THREADS) -exit scripts/spare_table.tcl \
	       > $(SPARE_TEST)/$$fault.log 2>&1; then \
	    echo "$$fault: the spare table passed a bad database"; exit 1; \
	  fi; \
	  grep -m1 "^FAIL .*$$finding" $(SPARE_TEST)/$$fault.log \
	    || { echo "$$fault: the spare table failed for another reason"; tail -5 $(SPARE_TEST)/$$fault.log; exit 1; }; \
	done
	@echo "the spare table refused both bad databases"

vt-share: $(VIEW_DIR)/weaver_dmvr_ss.lib
	mkdir -p $(HANDOFF_REPORTS)
	tclsh scripts/vt_share.tcl $(VIEW_DIR)/weaver_dmvr.v $(HANDOFF_REPORTS)/vt_share.rpt

# each corner's Liberty view in a one-instance top, against the flat timing of the same corner
MODEL_CHECK_ENV := $(BACKEND_ENV) VIEW_DIR=$(VIEW_DIR) MODEL_WORK=$(DESIGN_BUILD)/model_check

model-check: $(VIEW_DIR)/weaver_dmvr_ss.lib $(VIEW_DIR)/weaver_dmvr_ff.lib \
             $(HANDOFF_REPORTS)/timing_func_ss.rpt $(HANDOFF_REPORTS)/timing_func_ff.rpt scripts/model_check.tcl
	status=0; \
	for corner in ss ff; do \
	  $(MODEL_CHECK_ENV) MODEL_CORNER=$$corner MODEL_LIB=$(VIEW_DIR)/weaver_dmvr_$$corner.lib \
	    FLAT_REPORT=$(HANDOFF_REPORTS)/timing_func_$$corner.rpt MODEL_REPORT=$(HANDOFF_REPORTS)/model_check_$$corner.rpt \
	    laypnr -threads $(THREADS) -exit scripts/model_check.tcl > $(DESIGN_BUILD)/model_check_$$corner.log 2>&1 \
	    || { tail -30 $(DESIGN_BUILD)/model_check_$$corner.log; status=1; }; \
	  tail -1 $(HANDOFF_REPORTS)/model_check_$$corner.rpt; \
	done; \
	exit $$status

# The model check must refuse two bad views: the SS view with the setup arc of the worst north
# input 50 ps off, and an FF view written with both corners loaded.
MODEL_TEST := $(DESIGN_BUILD)/model_check_test
model-check-test: $(VIEW_DIR)/weaver_dmvr_ss.lib $(HANDOFF_REPORTS)/timing_func_ss.rpt \
                  $(HANDOFF_REPORTS)/timing_func_ff.rpt scripts/model_check.tcl scripts/shift_arc.py
	rm -rf $(MODEL_TEST) && mkdir -p $(MODEL_TEST)
	port=$$(awk '/^Port groups without/ {found = 1} found && $$1 == "north" && $$2 == "input" {print $$5; exit}' \
	  $(HANDOFF_REPORTS)/timing_func_ss.rpt); \
	  test -n "$$port" && python3 scripts/shift_arc.py $(VIEW_DIR)/weaver_dmvr_ss.lib $(MODEL_TEST)/shifted_ss.lib "$$port" setup_rising 50
	printf '%s\n' 'source flow/settings.tcl' 'set stage_input $$::env(BUILD_DIR)/final.odb' 'set timing_corners {SS FF}' \
	  'set timing_modes [list func $(VIEW_DIR)/weaver_dmvr_func_undriven.sdc]' 'source flow/corners.tcl' \
	  'extract_stage $(MODEL_TEST)/both_corners.spef' \
	  'write_timing_model -scene func_ff -library_name weaver_dmvr_ff -cell_name weaver_dmvr $(MODEL_TEST)/both_corners_ff.lib' \
	  > $(MODEL_TEST)/both_corners.tcl
	$(BACKEND_PNR) $(MODEL_TEST)/both_corners.tcl > $(MODEL_TEST)/both_corners.make.log 2>&1 \
	  || { tail -20 $(MODEL_TEST)/both_corners.make.log; exit 1; }
	! $(MODEL_CHECK_ENV) MODEL_WORK=$(MODEL_TEST) MODEL_CORNER=ss MODEL_LIB=$(MODEL_TEST)/shifted_ss.lib \
	  FLAT_REPORT=$(HANDOFF_REPORTS)/timing_func_ss.rpt MODEL_REPORT=$(MODEL_TEST)/shifted_ss.rpt \
	  laypnr -threads $(THREADS) -exit scripts/model_check.tcl > $(MODEL_TEST)/shifted_ss.log 2>&1
	grep 'north inputs setup differs' $(MODEL_TEST)/shifted_ss.rpt
	! $(MODEL_CHECK_ENV) MODEL_WORK=$(MODEL_TEST) MODEL_CORNER=ff MODEL_LIB=$(MODEL_TEST)/both_corners_ff.lib \
	  FLAT_REPORT=$(HANDOFF_REPORTS)/timing_func_ff.rpt MODEL_REPORT=$(MODEL_TEST)/both_corners_ff.rpt \
	  laypnr -threads $(THREADS) -exit scripts/model_check.tcl > $(MODEL_TEST)/both_corners_ff.log 2>&1
	grep 'core_clk least period differs' $(MODEL_TEST)/both_corners_ff.rpt
	@echo "the model check refused both bad views"


# M6 usage over the macro row at the last global route, whose database the route stage writes
# before detailed routing; the report takes the layer adjustments from the flow settings
$(DESIGN_BUILD)/reports/route_margin.rpt: $(DESIGN_BUILD)/route.odb scripts/route_margin.tcl flow/settings.tcl
	rm -f $@
	$(call backend_stage,scripts/route_margin.tcl,route_margin)

# free vertical tracks at each pin channel's mouth at the last global route, against the rule
# of two of each layer from the outline trial
channel-margin: $(DESIGN_BUILD)/route.odb scripts/channel_margin.tcl
	$(call backend_stage,scripts/channel_margin.tcl,channel_margin)
	cat $(DESIGN_BUILD)/reports/channel_margin.rpt

# The channel report must fail where a mouth has fewer free tracks than the rule, here a rule
# of 1,000 tracks that no channel can meet.
channel-margin-test: $(DESIGN_BUILD)/route.odb scripts/channel_margin.tcl
	rm -rf $(DESIGN_BUILD)/channel_margin_test && mkdir -p $(DESIGN_BUILD)/channel_margin_test
	ln -s $(DESIGN_BUILD)/groute.odb $(DESIGN_BUILD)/channel_margin_test/groute.odb
	if BUILD_DIR=$(DESIGN_BUILD)/channel_margin_test LEAST_FREE=1000 laypnr -threads $(THREADS) -exit scripts/channel_margin.tcl \
	     > $(DESIGN_BUILD)/channel_margin_test/run.log 2>&1; then \
	  echo "channel-margin-test: the report passed a rule that no channel meets"; exit 1; \
	fi
	grep -m1 'mouths are short of free tracks' $(DESIGN_BUILD)/channel_margin_test/run.log
	@echo "channel-margin-test: the report refused the impossible rule"

route-margin: $(DESIGN_BUILD)/reports/route_margin.rpt
	head -32 $<

# Five databases that the report must refuse: no guides, no macros, no M6 tracks, one net's
# guides gone so that the usage no longer matches the router's own, and a global route again
# with M5 keeping back half of its tracks instead of the quarter in the settings. An underscore
# in a finding stands for a space.
MARGIN_TEST := $(DESIGN_BUILD)/route_margin_test
MARGIN_FAULTS := no_guides:guides core_macros:macro no_m6_tracks:tracks lost_net:M6_free_tracks_differ \
                 m5_share:M5_free_tracks_differ

route-margin-test: $(DESIGN_BUILD)/route.odb scripts/route_margin.tcl scripts/route_margin_faults.tcl flow/settings.tcl
	rm -rf $(MARGIN_TEST) && mkdir -p $(MARGIN_TEST)
	for entry in $(MARGIN_FAULTS); do \
	  fault=$${entry%%:*}; finding=$${entry#*:}; finding=$${finding//_/ }; \
	  FAULT=$$fault SOURCE_DB=$(DESIGN_BUILD)/groute.odb BUILD_DIR=$(MARGIN_TEST)/$$fault \
	    laypnr -threads $(THREADS) -exit scripts/route_margin_faults.tcl > $(MARGIN_TEST)/$$fault.make.log 2>&1 \
	    || { tail -5 $(MARGIN_TEST)/$$fault.make.log; exit 1; }; \
	  if BUILD_DIR=$(MARGIN_TEST)/$$fault laypnr -threads $(THREADS) -exit scripts/route_margin.tcl \
	       > $(MARGIN_TEST)/$$fault.log 2>&1; then \
	    echo "$$fault: the report passed a bad database"; exit 1; \
	  fi; \
	  grep -m1 "route_margin: .*$$finding" $(MARGIN_TEST)/$$fault.log \
	    || { echo "$$fault: the report failed for another reason"; tail -5 $(MARGIN_TEST)/$$fault.log; exit 1; }; \
	done
	@echo "route_margin refused all five bad databases"

backend-reports: clock-report utilization vt-share spare-table spare-table-test route-margin channel-margin channel-margin-test timing-report-test \
                 model-check-test scan-reorder-test
