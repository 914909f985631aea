# tile clock tree, routing, final layout, views and reports, after tile-place
.PHONY: tile-cts tile-route tile tile-views tile-sdc tile-reports

TILE_REPORTS := $(subst /results/,/reports/,$(TILE_RESULTS))
TILE_LOGS := $(subst /results/,/logs/,$(TILE_RESULTS))
TILE_FINAL := $(BUILD)/bfp_tile/final
TILE_VIEWS := $(BUILD)/bfp_tile/views
TILE_CHECKS := $(BUILD)/bfp_tile/reports
TILE_LONGLIFE := $(BUILD)/longlife/bfp_tile.tcl
TILE_FLOW_FILES := flow/bfp_tile/config.mk constraints/bfp_tile.sdc $(TILE_LONGLIFE)

# global route is judged before detailed routing: no overflow, and setup within this many ps of met
TILE_GRT_SETUP_FLOOR := -20

# $(call tile_step,TARGETS,LOG): flow steps of the tile, with the log's tail on failure
tile_step = $(call layout,bfp_tile,$(TILE_WORK),$(1)) > $(TILE_WORK)/$(2).log 2>&1 || { tail -30 $(TILE_WORK)/$(2).log; exit 1; }

# $(call tile_script,SCRIPT,LOG,SETTINGS): a script in the flow's setting
tile_script = $(call layout_script,bfp_tile,$(TILE_WORK),$(1)) $(3) > $(TILE_WORK)/$(2).log 2>&1 || { tail -30 $(TILE_WORK)/$(2).log; exit 1; }

# clock tree
$(TILE_WORK)/cts.sha: FORCE
	@$(call stamp,$@,$(TILE_FLOW_FILES) flow/bfp_tile/clock_trunk.tcl flow/bfp_tile/global_route.tcl flow/bfp_tile/cts_prepare.tcl flow/bfp_tile/cts_finish.tcl flow/scan_reorder.tcl flow/scan_common.tcl tools/router_hooks.tcl flow/bfp_tile/report_stage.tcl flow/report_common.tcl)
$(TILE_RESULTS)/4_cts.odb: $(TILE_RESULTS)/3_place.odb $(TILE_WORK)/cts.sha
	rm -f $(TILE_RESULTS)/4_* $(TILE_RESULTS)/5_* $(TILE_RESULTS)/6_*
	$(call tile_step,do-cts,cts)
	$(call tile_script,flow/bfp_tile/report_stage.tcl,cts_report,REPORT_STAGE=4_cts)
	cat $(TILE_REPORTS)/4_cts_summary.rpt
tile-cts: $(TILE_RESULTS)/4_cts.odb

# global route, judged before detailed routing on the congestion table of its full route
$(TILE_RESULTS)/5_1_grt.odb: $(TILE_RESULTS)/4_cts.odb
	rm -f $(TILE_RESULTS)/5_* $(TILE_RESULTS)/6_*
	$(call tile_step,do-5_1_grt,grt)
	$(call tile_script,flow/bfp_tile/report_stage.tcl,grt_report,REPORT_STAGE=5_1_grt)
	awk '/Final congestion report/ { on = 1 } on { print } on && /^Total/ { exit }' $(TILE_LOGS)/5_1_grt.log \
		> $(TILE_REPORTS)/5_1_grt_congestion.rpt
	cat $(TILE_REPORTS)/5_1_grt_congestion.rpt $(TILE_REPORTS)/5_1_grt_summary.rpt
	awk '/^Total/ { found = 1; overflow = $$NF } END { exit !(found && overflow == 0) }' $(TILE_REPORTS)/5_1_grt_congestion.rpt \
		|| { echo "global route of the tile overflows, or left no congestion table"; rm -f $@; exit 1; }
	awk '/^setup wns slow/ { found = 1; slack = $$4 } END { exit !(found && slack >= $(TILE_GRT_SETUP_FLOOR)) }' \
		$(TILE_REPORTS)/5_1_grt_summary.rpt \
		|| { echo "setup at global route is further than $(TILE_GRT_SETUP_FLOOR) ps from met"; rm -f $@; exit 1; }

# detailed route, with no marker of the router's checker left
$(TILE_RESULTS)/5_route.odb: $(TILE_RESULTS)/5_1_grt.odb
	rm -f $(TILE_RESULTS)/5_2_* $(TILE_RESULTS)/5_3_* $(TILE_RESULTS)/5_route.* $(TILE_RESULTS)/6_* $(TILE_REPORTS)/5_route_drc.rpt*
	$(call tile_step,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,route)
	test -f $(TILE_REPORTS)/5_route_drc.rpt || { echo "the router wrote no violation report"; exit 1; }
	count=$$(grep -c '^violation type' $(TILE_REPORTS)/5_route_drc.rpt || true); echo "router violations: $$count"; \
		test "$$count" -eq 0 || { rm -f $@; exit 1; }
tile-route: $(TILE_RESULTS)/5_route.odb

# final database, DEF from it, and the stream
$(TILE_RESULTS)/6_final.odb: $(TILE_RESULTS)/5_route.odb
	rm -f $(TILE_RESULTS)/6_*
	$(call tile_step,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report,final)
$(TILE_FINAL)/bfp_tile.def $(TILE_FINAL)/bfp_tile.gds &: $(TILE_RESULTS)/6_final.odb
	$(call tile_step,do-gds,gds)
	mkdir -p $(TILE_FINAL)
	cp $(TILE_RESULTS)/6_final.def $(TILE_FINAL)/bfp_tile.def
	cp $(TILE_RESULTS)/6_final.gds $(TILE_FINAL)/bfp_tile.gds
tile: $(TILE_FINAL)/bfp_tile.def $(TILE_FINAL)/bfp_tile.gds

# timing views, one session for each corner, and the abstract in a session of its own
# The constraints are read without the input drivers (TIMING_VIEWS), so no driver enters the arcs.
$(TILE_WORK)/views.sha: FORCE
	@$(call stamp,$@,$(TILE_FLOW_FILES) flow/views.tcl)
tile_kit_corner = $(if $(filter slow,$(1)),WC,$(if $(filter fast,$(1)),BC,TC))
$(TILE_VIEWS)/bfp_tile_%.lib: $(TILE_RESULTS)/6_final.odb $(TILE_WORK)/views.sha
	$(call tile_script,flow/views.tcl,views_$*,TIMING_VIEWS=1 CORNERS=$* CORNER=$(call tile_kit_corner,$*) VIEWS_DIR=$(abspath $(TILE_VIEWS)) VIEW_CONSTRAINTS=$(abspath constraints/bfp_tile.sdc))
$(TILE_VIEWS)/bfp_tile.lef: $(TILE_RESULTS)/6_final.odb $(TILE_WORK)/views.sha
	$(call tile_script,flow/views.tcl,views_abstract,VIEW_ABSTRACT=1 VIEWS_DIR=$(abspath $(TILE_VIEWS)))
# the constraints of each mode at the slow and the fast corner, written out whole for the hand-off
$(TILE_VIEWS)/bfp_tile.%.sdc: $(TILE_RESULTS)/6_final.odb $(TILE_WORK)/views.sha
	$(call tile_script,flow/views.tcl,views_sdc_$*,VIEW_SDC_MODE=$(word 1,$(subst ., ,$*)) CORNERS=$(word 2,$(subst ., ,$*)) \
		CORNER=$(call tile_kit_corner,$(word 2,$(subst ., ,$*))) VIEWS_DIR=$(abspath $(TILE_VIEWS)) \
		VIEW_CONSTRAINTS=$(abspath constraints/bfp_tile.sdc))
tile-views: $(TILE_VIEWS)/bfp_tile.lef $(foreach corner,slow fast typical,$(TILE_VIEWS)/bfp_tile_$(corner).lib)
tile-sdc: $(foreach mode,func shift,$(foreach corner,slow fast,$(TILE_VIEWS)/bfp_tile.$(mode).$(corner).sdc))

# the tile's own reports: routed timing, clock trunk layers, utilization and the layout picture
# The routed figures take the typical corner too, for its own limit on clock pin slew.
TILE_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
	asap7sc7p5t_28_L_1x_220121a.lef fakeram_256x64.lef fakeregfile_64x64.lef)
$(TILE_WORK)/reports.sha: FORCE
	@$(call stamp,$@,$(TILE_FLOW_FILES) flow/bfp_tile/report_stage.tcl flow/report_common.tcl scripts/clock_trunk_layers.tcl scripts/utilization.tcl flow/layout_image.tcl)
$(TILE_CHECKS)/final_summary.rpt: $(TILE_RESULTS)/6_final.odb $(TILE_WORK)/reports.sha
	mkdir -p $(TILE_CHECKS)
	$(call tile_script,flow/bfp_tile/report_stage.tcl,final_report,REPORT_STAGE=6_final CORNERS="slow fast typical")
	cp $(TILE_REPORTS)/6_final_summary.rpt $@
$(TILE_CHECKS)/clock_trunk.rpt: $(TILE_FINAL)/bfp_tile.def $(TILE_WORK)/reports.sha
	mkdir -p $(TILE_CHECKS)
	$(call tile_script,scripts/clock_trunk_layers.tcl,clock_trunk,TRUNK_DESIGN=$(abspath $<) TRUNK_REPORT=$(abspath $@))
$(TILE_CHECKS)/utilization.rpt: $(TILE_FINAL)/bfp_tile.def $(TILE_WORK)/reports.sha
	mkdir -p $(TILE_CHECKS)
	$(call tile_script,scripts/utilization.tcl,utilization,UTILIZATION_DESIGN=$(abspath $<) UTILIZATION_REPORT=$(abspath $@) UTILIZATION_LOW=51 UTILIZATION_HIGH=53)
$(TILE_FINAL)/bfp_tile.png: $(TILE_FINAL)/bfp_tile.def flow/layout_image.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_LEFS="$(TILE_LEFS)" LAYOUT_IMAGE=$@ \
		openroad -exit -no_splash flow/layout_image.tcl > $(TILE_WORK)/image.log 2>&1 || { tail -20 $(TILE_WORK)/image.log; exit 1; }
	test -s $@
tile-reports: $(TILE_CHECKS)/final_summary.rpt $(TILE_CHECKS)/clock_trunk.rpt $(TILE_CHECKS)/utilization.rpt $(TILE_FINAL)/bfp_tile.png
	cat $(filter %.rpt,$^)
