# top synthesis, placement and global route, with the tile as a hardened block
.PHONY: top-synth top-tile-abstract top-place top-groute top-views top-sdc

# The design file lists the RTL; a plain file list can stand in for it (TOP_SOURCES=FILE).
TOP_SOURCES ?= designs/bfp_top.json
top_source_files = $(if $(filter %.json,$(TOP_SOURCES)),$(TOP_RTL),$(shell cat $(TOP_SOURCES)))

# The routed tile's views, or a placement-stage abstract (TOP_TILE_VIEWS=$(TOP_ABSTRACT)).
TOP_TILE_VIEWS ?= $(BUILD)/bfp_tile/views
TOP_ABSTRACT := $(BUILD)/bfp_top/tile_abstract
top_tile_views = $(TOP_TILE_VIEWS)/bfp_tile.lef $(wildcard $(TOP_TILE_VIEWS)/bfp_tile_*.lib)

TOP_REPORTS := $(subst /results/,/reports/,$(TOP_RESULTS))
TOP_LONGLIFE := $(BUILD)/longlife/bfp_top.tcl
TOP_FLOW_FILES := flow/bfp_top/*.tcl flow/bfp_top/config.mk $(filter-out flow/views.tcl,$(wildcard flow/*.tcl)) tools/router_hooks.tcl \
	constraints/bfp_top.sdc $(TOP_LONGLIFE)
# placement is redone only for the scripts of the stages up to it
TOP_BACK_FILES := flow/bfp_top/clock_trunk.tcl flow/bfp_top/cts_prepare.tcl flow/bfp_top/cts_finish.tcl \
	flow/bfp_top/tile_insertion.tcl flow/bfp_top/global_route.tcl flow/bfp_top/global_route_finish.tcl \
	flow/bfp_top/report_stage.tcl
TOP_PLACE_FILES = $(filter-out $(TOP_BACK_FILES),$(wildcard flow/bfp_top/*.tcl)) flow/bfp_top/config.mk \
	$(filter-out flow/views.tcl flow/scan_reorder.tcl,$(wildcard flow/*.tcl)) \
	constraints/bfp_top.sdc $(TOP_LONGLIFE)

# west pins: highest use of M4 and M6 over the west 30 um, in percent
TOP_WEST_USE_LIMIT := 80

# $(call top_step,TARGETS,LOG) and $(call top_script,SCRIPT,LOG): flow steps and own scripts of the top
# The flow gets its work folder as an absolute path, which its own targets then match.
top_step = $(call layout,bfp_top,$(abspath $(TOP_WORK)),$(1)) TILE_VIEWS=$(abspath $(TOP_TILE_VIEWS)) \
	> $(TOP_WORK)/$(2).log 2>&1 || { tail -30 $(TOP_WORK)/$(2).log; exit 1; }
top_script = $(call layout_script,bfp_top,$(abspath $(TOP_WORK)),$(1)) TILE_VIEWS=$(abspath $(TOP_TILE_VIEWS)) \
	> $(TOP_WORK)/$(2).log 2>&1 || { tail -30 $(TOP_WORK)/$(2).log; exit 1; }

# synthesis, timed with the tile's slow view where there is one
$(BUILD)/bfp_top/synth/inputs.sha: FORCE
	@$(call stamp,$@,$(TOP_SOURCES) $(top_source_files) constraints/bfp_top.sdc tools/synth.tcl scripts/longlife.tcl \
		$(wildcard $(TOP_TILE_VIEWS)/bfp_tile_slow.lib))
$(BUILD)/bfp_top/synth/bfp_top.v: $(BUILD)/bfp_top/synth/inputs.sha $(TOP_LONGLIFE)
	SYNTH_BLOCK_LIBS="$(abspath $(wildcard $(TOP_TILE_VIEWS)/bfp_tile_slow.lib))" \
		$(call synthesize,bfp_top,$(BUILD)/bfp_top/synth,$(TOP_SOURCES)) > $(BUILD)/bfp_top/synth/synth.log 2>&1 \
		|| { tail -20 $(BUILD)/bfp_top/synth/synth.log; exit 1; }
top-synth: $(BUILD)/bfp_top/synth/bfp_top.v

# abstract of the placed tile, a LEF and a slow and a fast view, each corner in a session of its own
$(TOP_ABSTRACT)/bfp_tile.lef: $(TILE_RESULTS)/3_place.odb constraints/bfp_tile.sdc
	rm -rf $(TOP_ABSTRACT)
	mkdir -p $(TOP_ABSTRACT)/results/asap7/bfp_tile/base
	cp $< $(TOP_ABSTRACT)/results/asap7/bfp_tile/base/3_place.odb
	cp constraints/bfp_tile.sdc $(TOP_ABSTRACT)/results/asap7/bfp_tile/base/3_place.sdc
	for corner in slow:WC fast:BC; do \
		TIMING_VIEWS=1 $(call layout,bfp_tile,$(abspath $(TOP_ABSTRACT)),do-generate_abstract) ABSTRACT_SOURCE=3_place \
			CORNERS=$${corner%:*} CORNER=$${corner#*:} > $(TOP_ABSTRACT)/abstract_$${corner%:*}.log 2>&1 \
			|| { tail -20 $(TOP_ABSTRACT)/abstract_$${corner%:*}.log; exit 1; }; \
		mv $(TOP_ABSTRACT)/results/asap7/bfp_tile/base/bfp_tile_$${corner%:*}.lib $(TOP_ABSTRACT)/; \
	done
	mv $(TOP_ABSTRACT)/results/asap7/bfp_tile/base/bfp_tile.lef $@
top-tile-abstract: $(TOP_ABSTRACT)/bfp_tile.lef

# floorplan and placement, with the placed timing and a picture
$(TOP_RESULTS)/1_2_yosys.v: $(BUILD)/bfp_top/synth/bfp_top.v
	$(call layout_inputs,bfp_top,$(TOP_WORK),$<)
$(TOP_WORK)/settings.sha: FORCE
	@$(call stamp,$@,$(TOP_PLACE_FILES) $(top_tile_views))
$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/1_2_yosys.v $(TOP_WORK)/settings.sha
	rm -f $(TOP_RESULTS)/1_synth.* $(TOP_RESULTS)/2_* $(TOP_RESULTS)/3_*
	$(call top_step,place,place)
	$(call top_script,flow/report_place.tcl,place_report)
	head -4 $(TOP_REPORTS)/placed_summary.rpt
	tail -1 $(TOP_REPORTS)/placed_summary.rpt
TOP_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
	asap7sc7p5t_28_L_1x_220121a.lef) $(abspath $(TOP_TILE_VIEWS))/bfp_tile.lef
$(BUILD)/bfp_top/bfp_top_placed.png: $(TOP_RESULTS)/3_place.odb flow/layout_image.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(TOP_RESULTS)/3_place.def LAYOUT_LEFS="$(TOP_LEFS)" LAYOUT_IMAGE=$@ \
		openroad -exit -no_splash flow/layout_image.tcl > $(TOP_WORK)/image.log 2>&1 || { tail -20 $(TOP_WORK)/image.log; exit 1; }
	test -s $@
top-place: $(TOP_RESULTS)/3_place.odb $(BUILD)/bfp_top/bfp_top_placed.png

# global route over the tile abstracts, held to no overflow and to the use of M4 and M6 at the west pins
$(TOP_REPORTS)/groute_summary.rpt: $(TOP_RESULTS)/3_place.odb
	rm -f $@ $(TOP_REPORTS)/groute_layers.rpt
	$(call top_script,flow/bfp_top/groute.tcl,groute)
	awk '/Final congestion report/ { on = 1 } on { print } on && /^Total/ { exit }' $(TOP_WORK)/groute.log \
		> $(TOP_REPORTS)/groute_layers.rpt
	cat $(TOP_REPORTS)/groute_layers.rpt $@
	awk '/^Total/ { found = 1; overflow = $$NF } END { exit !(found && overflow == 0) }' $(TOP_REPORTS)/groute_layers.rpt \
		|| { echo "global route of the top overflows, or left no congestion table"; mv $@ $@.failed; exit 1; }
	awk '$$1 ~ /^M[46]$$/ && ($$2 == "pin" || $$2 == "spine") { found++; use = $$NF; sub("%", "", use); \
		if (use + 0 > $(TOP_WEST_USE_LIMIT)) high++ } END { exit !(found == 4 && !high) }' $@ \
		|| { echo "M4 or M6 over the west pins above $(TOP_WEST_USE_LIMIT)%, or not reported"; mv $@ $@.failed; exit 1; }
top-groute: $(TOP_REPORTS)/groute_summary.rpt

# clock trees, routing, final layout and the top's own reports, after top-place
.PHONY: top-cts top-route top top-reports

TOP_LOGS := $(subst /results/,/logs/,$(TOP_RESULTS))
TOP_FINAL := $(BUILD)/bfp_top/final
TOP_CHECKS := $(BUILD)/bfp_top/reports
# the routed tile's stream, merged into the top's; the tile's own rules build it
TOP_TILE_GDS := $(BUILD)/bfp_tile/final/bfp_tile.gds

# global route is judged before detailed routing: no overflow, and setup within this many ps of met
TOP_GRT_SETUP_FLOOR ?= -20

# $(call top_report,STAGE): the stage's figures in REPORTS/STAGE_summary.rpt
top_report = REPORT_STAGE=$(1) $(call top_script,flow/bfp_top/report_stage.tcl,$(1)_report) && \
	cat $(TOP_REPORTS)/$(1)_summary.rpt

# clock trees
$(TOP_WORK)/cts.sha: FORCE
	@$(call stamp,$@,$(TOP_FLOW_FILES) $(top_tile_views))
$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_WORK)/cts.sha
	rm -f $(TOP_RESULTS)/4_* $(TOP_RESULTS)/5_* $(TOP_RESULTS)/6_*
	$(call top_step,do-cts,cts)
	$(call top_report,4_cts)
top-cts: $(TOP_RESULTS)/4_cts.odb

# global route with the trunks in, and the use of each layer along the spine
# No edge may overflow. (Earlier layouts of release 1.2 let one M2 edge in the spine, near 351 um and 215 um, go
# one track over the 0.20 reserve; the layout with the reset synchronizers aligned has none.)
TOP_GRT_OVERFLOW := 0
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb
	rm -f $(TOP_RESULTS)/5_* $(TOP_RESULTS)/6_* $(TOP_REPORTS)/5_1_grt_*
	$(call top_step,do-5_1_grt,grt)
	$(call top_report,5_1_grt)
	GROUTE_STAGE=5_1_grt $(call top_script,flow/bfp_top/groute.tcl,grt_spine)
	awk '/Final congestion report/ { on = 1 } on { print } on && /^Total/ { exit }' $(TOP_LOGS)/5_1_grt.log \
		> $(TOP_REPORTS)/5_1_grt_congestion.rpt
	cat $(TOP_REPORTS)/5_1_grt_congestion.rpt $(TOP_REPORTS)/5_1_grt_spine.rpt
	awk '/^Total/ { found = 1; overflow = $$NF } END { exit !(found && overflow <= $(TOP_GRT_OVERFLOW)) }' $(TOP_REPORTS)/5_1_grt_congestion.rpt \
		|| { echo "global route of the top overflows, or left no congestion table"; rm -f $@; exit 1; }
	awk '/^setup wns slow/ { found = 1; slack = $$4 } END { exit !(found && slack >= $(TOP_GRT_SETUP_FLOOR)) }' \
		$(TOP_REPORTS)/5_1_grt_summary.rpt \
		|| { echo "setup at global route is further than $(TOP_GRT_SETUP_FLOOR) ps from met"; rm -f $@; exit 1; }

# detailed route, with no marker of the router's checker left
$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb
	rm -f $(TOP_RESULTS)/5_2_* $(TOP_RESULTS)/5_3_* $(TOP_RESULTS)/5_route.* $(TOP_RESULTS)/6_* $(TOP_REPORTS)/5_route_drc.rpt*
	$(call top_step,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,route)
	test -f $(TOP_REPORTS)/5_route_drc.rpt || { echo "the router wrote no violation report"; exit 1; }
	count=$$(grep -c '^violation type' $(TOP_REPORTS)/5_route_drc.rpt || true); echo "router violations: $$count"; \
		test "$$count" -eq 0 || { rm -f $@; exit 1; }
top-route: $(TOP_RESULTS)/5_route.odb

# final database, DEF from it, and the stream with the tile's layout merged
$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/5_route.odb
	rm -f $(TOP_RESULTS)/6_*
	$(call top_step,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report,final)
$(TOP_FINAL)/bfp_top.def $(TOP_FINAL)/bfp_top.gds &: $(TOP_RESULTS)/6_final.odb
	test -s $(TOP_TILE_GDS) || { echo "no tile stream $(TOP_TILE_GDS) to merge"; exit 1; }
	TILE_GDS=$(abspath $(TOP_TILE_GDS)) $(call top_step,do-gds,gds)
	mkdir -p $(TOP_FINAL)
	cp $(TOP_RESULTS)/6_final.def $(TOP_FINAL)/bfp_top.def
	cp $(TOP_RESULTS)/6_final.gds $(TOP_FINAL)/bfp_top.gds
top: $(TOP_FINAL)/bfp_top.def $(TOP_FINAL)/bfp_top.gds

# the top's own reports: routed timing and skew through both levels, clock trunk layers and the picture
$(TOP_WORK)/reports.sha: FORCE
	@$(call stamp,$@,$(TOP_FLOW_FILES) scripts/clock_trunk_layers.tcl flow/layout_image.tcl)
$(TOP_CHECKS)/final_summary.rpt: $(TOP_RESULTS)/6_final.odb $(TOP_WORK)/reports.sha
	mkdir -p $(TOP_CHECKS)
	$(call top_report,6_final)
	cp $(TOP_REPORTS)/6_final_summary.rpt $@
$(TOP_CHECKS)/clock_trunk.rpt: $(TOP_FINAL)/bfp_top.def $(TOP_WORK)/reports.sha
	mkdir -p $(TOP_CHECKS)
	TRUNK_DESIGN=$(abspath $<) TRUNK_REPORT=$(abspath $@) $(call top_script,scripts/clock_trunk_layers.tcl,clock_trunk)
$(TOP_FINAL)/bfp_top.png: $(TOP_FINAL)/bfp_top.def flow/layout_image.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_LEFS="$(TOP_LEFS)" LAYOUT_IMAGE=$@ \
		openroad -exit -no_splash flow/layout_image.tcl > $(TOP_WORK)/final_image.log 2>&1 \
		|| { tail -20 $(TOP_WORK)/final_image.log; exit 1; }
	test -s $@
top-reports: $(TOP_CHECKS)/final_summary.rpt $(TOP_CHECKS)/clock_trunk.rpt $(TOP_FINAL)/bfp_top.png
	cat $(filter %.rpt,$^)

# timing views of the routed top, one session for each corner, and its abstract in a session of its own, as
# for the tile: the constraints are read without the input drivers (TIMING_VIEWS), so no driver enters the arcs
TOP_VIEWS := $(BUILD)/bfp_top/views
top_kit_corner = $(if $(filter slow,$(1)),WC,$(if $(filter fast,$(1)),BC,TC))
# $(call top_view,LOG,SETTINGS)
top_view = $(call layout_script,bfp_top,$(abspath $(TOP_WORK)),flow/views.tcl) TILE_VIEWS=$(abspath $(TOP_TILE_VIEWS)) \
	VIEWS_DIR=$(abspath $(TOP_VIEWS)) $(2) > $(TOP_WORK)/$(1).log 2>&1 || { tail -30 $(TOP_WORK)/$(1).log; exit 1; }
$(TOP_WORK)/views.sha: FORCE
	@$(call stamp,$@,$(TOP_FLOW_FILES) flow/views.tcl $(top_tile_views))
$(TOP_VIEWS)/bfp_top_%.lib: $(TOP_RESULTS)/6_final.odb $(TOP_WORK)/views.sha
	$(call top_view,views_$*,TIMING_VIEWS=1 CORNERS=$* CORNER=$(call top_kit_corner,$*) VIEW_CONSTRAINTS=$(abspath constraints/bfp_top.sdc))
$(TOP_VIEWS)/bfp_top.lef: $(TOP_RESULTS)/6_final.odb $(TOP_WORK)/views.sha
	$(call top_view,views_abstract,VIEW_ABSTRACT=1)
# the constraints of each mode at the slow and the fast corner, written out whole for the hand-off
$(TOP_VIEWS)/bfp_top.%.sdc: $(TOP_RESULTS)/6_final.odb $(TOP_WORK)/views.sha
	$(call top_view,views_sdc_$*,VIEW_SDC_MODE=$(word 1,$(subst ., ,$*)) CORNERS=$(word 2,$(subst ., ,$*)) \
		CORNER=$(call top_kit_corner,$(word 2,$(subst ., ,$*))) VIEW_CONSTRAINTS=$(abspath constraints/bfp_top.sdc))
top-views: $(TOP_VIEWS)/bfp_top.lef $(foreach corner,slow fast typical,$(TOP_VIEWS)/bfp_top_$(corner).lib)
top-sdc: $(foreach mode,func shift,$(foreach corner,slow fast,$(TOP_VIEWS)/bfp_top.$(mode).$(corner).sdc))
