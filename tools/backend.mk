# Layout after placement: clock tree, routing, ECO, fill and GDS, hand-off views and reports.
# Included by the top Makefile after tools.mk, whose variables and content_stamp it uses.

BACKEND_ENV := $(FLOW_ENV) FUNC_SDC=$(SDC_FUNC) SHIFT_SDC=$(SDC_SHIFT)
BACKEND_PNR := $(BACKEND_ENV) laypnr -threads $(THREADS) -exit
BACKEND_COMMON := flow/settings.tcl flow/dont_use.tcl flow/corners.tcl $(SDC_FUNC) $(SDC_SHIFT)

# run a stage script with any extra settings, keep its log, show the tail on failure
define backend_stage
	$(3) $(BACKEND_PNR) $(1) > $(DESIGN_BUILD)/$(2).log 2>&1 || { tail -30 $(DESIGN_BUILD)/$(2).log; exit 1; }
endef

.PHONY: cts route eco finish views picture clock-report utilization vt-share route-margin route-margin-test \
        backend-reports

# clock tree and repair
$(DESIGN_BUILD)/cts.stamp: $(DESIGN_BUILD)/place.odb FORCE
	$(call content_stamp,$< flow/cts.tcl $(BACKEND_COMMON),$(shell laypnr -version))

$(DESIGN_BUILD)/cts.odb: $(DESIGN_BUILD)/cts.stamp
	$(call backend_stage,flow/cts.tcl,cts)

cts: $(DESIGN_BUILD)/cts.odb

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

views: $(VIEW_DIR)/weaver_dmvr_ss.lib $(VIEW_DIR)/weaver_dmvr_ff.lib
	cp $(DESIGN_BUILD)/final.gds $(VIEW_DIR)/weaver_dmvr.gds
	ls -l $(VIEW_DIR)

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

vt-share: $(VIEW_DIR)/weaver_dmvr_ss.lib
	tclsh scripts/vt_share.tcl $(VIEW_DIR)/weaver_dmvr.v $(DESIGN_BUILD)/reports/vt_share.rpt

# M6 usage over the macro row at the last global route, whose database the route stage writes
# before detailed routing
$(DESIGN_BUILD)/reports/route_margin.rpt: $(DESIGN_BUILD)/route.odb scripts/route_margin.tcl
	rm -f $@
	$(call backend_stage,scripts/route_margin.tcl,route_margin)

route-margin: $(DESIGN_BUILD)/reports/route_margin.rpt
	head -32 $<

# Four databases that the report must refuse: no guides, no macros, no M6 tracks, and one net's
# guides gone so that the usage no longer matches the router's own.
MARGIN_TEST := $(DESIGN_BUILD)/route_margin_test
MARGIN_FAULTS := no_guides:guides core_macros:macro no_m6_tracks:tracks lost_net:differ

route-margin-test: $(DESIGN_BUILD)/route.odb scripts/route_margin.tcl scripts/route_margin_faults.tcl
	rm -rf $(MARGIN_TEST) && mkdir -p $(MARGIN_TEST)
	for entry in $(MARGIN_FAULTS); do \
	  fault=$${entry%%:*}; finding=$${entry#*:}; \
	  FAULT=$$fault SOURCE_DB=$(DESIGN_BUILD)/groute.odb BUILD_DIR=$(MARGIN_TEST)/$$fault \
	    laypnr -exit scripts/route_margin_faults.tcl > $(MARGIN_TEST)/$$fault.make.log 2>&1 \
	    || { tail -5 $(MARGIN_TEST)/$$fault.make.log; exit 1; }; \
	  if BUILD_DIR=$(MARGIN_TEST)/$$fault laypnr -threads $(THREADS) -exit scripts/route_margin.tcl \
	       > $(MARGIN_TEST)/$$fault.log 2>&1; then \
	    echo "$$fault: the report passed a bad database"; exit 1; \
	  fi; \
	  grep -m1 "route_margin: .*$$finding" $(MARGIN_TEST)/$$fault.log \
	    || { echo "$$fault: the report failed for another reason"; tail -5 $(MARGIN_TEST)/$$fault.log; exit 1; }; \
	done
	@echo "route_margin refused all four bad databases"

backend-reports: clock-report utilization vt-share route-margin
