# metal-only ECOs on a level's routed layout: make eco-tile ECO=NAME, make eco-top ECO=NAME, and the
# ECO's whole sign-off with make eco-signoff ECO=NAME
# An ECO is a folder eco/NAME with the edit of the layout (eco.tcl), any patches of the RTL, bench or model
# (*.patch, applied to a copy under build/eco/NAME/src) and its sign-off configuration (signoff.toml).
.PHONY: eco-tile eco-top eco-signoff eco-check eco-sources

ECO ?=
ECO_SOURCE ?= eco/$(ECO)
ECO_BUILD ?= $(BUILD)/eco/$(ECO)
ECO_LEVEL ?=
ECO_PLATFORM := $(FLOW_HOME)/platforms/asap7
ECO_KIT_LEFS := $(addprefix $(ECO_PLATFORM)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
	asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeregfile_64x64.lef)
ECO_COPIED := rtl tb model designs constraints macros tests scripts release
# slew limit of every touched net at both corners, in ps
ECO_SLEW_LIMIT := 80

# level settings: layers, abstracts, the base's results and the top's hardened tile
ECO_TOP_EXTRA = TILE_VIEWS=$(abspath $(TOP_TILE_VIEWS)) TILE_GDS=$(abspath $(TOP_TILE_GDS))
eco_layers = $(if $(filter bfp_top,$(1)),M2 M7,M2 M6)
eco_lefs = $(ECO_KIT_LEFS) $(if $(filter bfp_top,$(1)),$(abspath $(TOP_TILE_VIEWS))/bfp_tile.lef)
# A copy of another routed layout can stand in for the level's own: ECO_BASE_RESULTS and ECO_BASE_DEF.
eco_base_results = $(if $(filter bfp_top,$(1)),$(TOP_RESULTS),$(TILE_RESULTS))
eco_base_final = $(BUILD)/$(1)/final/$(1).def
eco_extra = $(if $(filter bfp_top,$(1)),$(ECO_TOP_EXTRA))
eco_synth_libs = $(if $(filter bfp_top,$(1)),$(abspath $(TOP_TILE_VIEWS))/bfp_tile_slow.lib)
eco_prove = $(if $(filter bfp_top,$(1)),PROVE_BLOCK_LIBS=$(realpath $(TOP_TILE_VIEWS))/bfp_tile_slow.lib PROVE_BLACKBOXES=bfp_tile PROVE_CLOCKS="'core_clk'$(comma) 'fabric_clk'" \
	PROVE_CONTROL_RULE=off PROVE_WALL_S=3600)

eco-check:
	@test -n "$(ECO)" || { echo "eco: name an ECO, make eco-tile ECO=NAME"; exit 1; }
	@test -f $(ECO_SOURCE)/eco.tcl || { echo "eco: no $(ECO_SOURCE)/eco.tcl"; exit 1; }
	@test -f $(ECO_SOURCE)/signoff.toml || { echo "eco: no $(ECO_SOURCE)/signoff.toml"; exit 1; }

eco-tile: eco-check tile
	$(MAKE) --no-print-directory eco-level ECO=$(ECO) ECO_LEVEL=bfp_tile
eco-top: eco-check top tile-views
	$(MAKE) --no-print-directory eco-level ECO=$(ECO) ECO_LEVEL=bfp_top

# whole sign-off of the ECO's configuration, in a folder of its own
ECO_CONFIG_LEVEL = $(shell sed -n 's/^name = "\(bfp_[a-z]*\)-.*/\1/p' $(ECO_SOURCE)/signoff.toml)

# the patched copy and its design file alone, for the bench without a layout
eco-sources: eco-check
	test -n "$(ECO_CONFIG_LEVEL)" || { echo "eco: $(ECO_SOURCE)/signoff.toml names no level variant"; exit 1; }
	$(MAKE) --no-print-directory $(ECO_BUILD)/design.json ECO=$(ECO) ECO_LEVEL=$(ECO_CONFIG_LEVEL)
eco-signoff: eco-check
	test -n "$(ECO_CONFIG_LEVEL)" || { echo "eco: $(ECO_SOURCE)/signoff.toml names no level variant"; exit 1; }
	$(MAKE) --no-print-directory eco-$(subst bfp_,,$(ECO_CONFIG_LEVEL)) ECO=$(ECO)
	$(call signoff_run,$(ECO_SOURCE)/signoff.toml,$(SIGNOFF_OUT)/eco_$(ECO),)

ifneq ($(ECO_LEVEL),)
.PHONY: eco-level
ECO_BASE := $(ECO_BUILD)/base/results/asap7/$(ECO_LEVEL)/base
ECO_BASE_RESULTS ?= $(call eco_base_results,$(ECO_LEVEL))
ECO_BASE_DEF ?= $(call eco_base_final,$(ECO_LEVEL))
ECO_WORK := $(ECO_BUILD)/flow
ECO_RESULTS := $(ECO_WORK)/results/asap7/$(ECO_LEVEL)/base
ECO_LAYOUT := $(ECO_BUILD)/layout
ECO_FINAL := $(ECO_BUILD)/final

# patched copy of the sources, its design file and its synthesis
$(ECO_BUILD)/sources.sha: FORCE
	@$(call stamp,$@,$(wildcard $(ECO_SOURCE)/*.patch) $(shell find $(ECO_COPIED) -type f))
$(ECO_BUILD)/edit.sha: FORCE
	@$(call stamp,$@,$(ECO_SOURCE)/eco.tcl)
$(ECO_BUILD)/design.json: $(ECO_BUILD)/sources.sha
	rm -rf $(ECO_BUILD)/src
	mkdir -p $(ECO_BUILD)/src
	cp -r $(ECO_COPIED) $(ECO_BUILD)/src/
	for patch in $(wildcard $(ECO_SOURCE)/*.patch); do \
		echo "eco: $$patch"; patch -d $(ECO_BUILD)/src -p1 --forward --no-backup-if-mismatch < $$patch; done
	python3 scripts/eco_design.py designs/$(ECO_LEVEL).json $(ECO_BUILD)/src $@
$(ECO_BUILD)/synth/$(ECO_LEVEL).v: $(ECO_BUILD)/design.json $(BUILD)/longlife/$(ECO_LEVEL).tcl
	mkdir -p $(ECO_BUILD)/synth
	SYNTH_BLOCK_LIBS="$(call eco_synth_libs,$(ECO_LEVEL))" \
		$(call synthesize,$(ECO_LEVEL),$(ECO_BUILD)/synth,$<) > $(ECO_BUILD)/synth/synth.log 2>&1 \
		|| { tail -20 $(ECO_BUILD)/synth/synth.log; exit 1; }

# copy of the base's routed layout, which also serves as the work folder of the timing before the ECO
$(ECO_BASE)/6_final.odb: $(ECO_BASE_RESULTS)/6_final.odb $(ECO_BASE_DEF)
	rm -rf $(ECO_BUILD)/base
	mkdir -p $(ECO_BASE)
	cp $(addprefix $(ECO_BASE_RESULTS)/6_final.,odb sdc v spef) $(ECO_BASE)/
	cp $(ECO_BASE_DEF) $(ECO_BASE)/$(ECO_LEVEL).def

# the edit, the touched nets routed alone with every other net held, and their wiring spliced back
$(ECO_LAYOUT)/patched.def: $(ECO_BASE)/6_final.odb $(ECO_BUILD)/edit.sha flow/eco/patch.tcl
	mkdir -p $(ECO_LAYOUT)
	ECO_DATABASE=$< ECO_SCRIPT=$(ECO_SOURCE)/eco.tcl ECO_PATCHED_DEF=$@ ECO_NETS=$(ECO_LAYOUT)/nets.txt \
		$(call pnr_run,flow/eco/patch.tcl,$(ECO_LAYOUT)/patch.log) || { tail -20 $(ECO_LAYOUT)/patch.log; rm -f $@; exit 1; }
	grep "^eco:" $(ECO_LAYOUT)/patch.log
$(ECO_LAYOUT)/routed.def: $(ECO_LAYOUT)/patched.def flow/eco/scratch_route.tcl
	ECO_PATCHED_DEF=$< ECO_NETS=$(ECO_LAYOUT)/nets.txt ECO_ROUTED_DEF=$@ ECO_LAYERS="$(call eco_layers,$(ECO_LEVEL))" \
		ECO_LEFS="$(call eco_lefs,$(ECO_LEVEL))" $(call pnr_run,flow/eco/scratch_route.tcl,$(ECO_LAYOUT)/route.log) \
		|| { tail -20 $(ECO_LAYOUT)/route.log; rm -f $@; exit 1; }
	grep "^eco:" $(ECO_LAYOUT)/route.log
$(ECO_LAYOUT)/eco.def: $(ECO_LAYOUT)/routed.def scripts/eco_splice.py
	python3 scripts/eco_splice.py --patched $(ECO_LAYOUT)/patched.def --routed $< --base $(ECO_BASE)/$(ECO_LEVEL).def \
		--nets $(ECO_LAYOUT)/nets.txt --out $@ --report $(ECO_LAYOUT)/wire.tsv

# the flow's final report and stream on the spliced layout: DEF, GDS, netlist and SPEF as in the main flow
$(ECO_RESULTS)/6_final.odb: $(ECO_LAYOUT)/eco.def flow/eco/database.tcl
	rm -rf $(ECO_WORK)
	mkdir -p $(ECO_RESULTS)
	ECO_DEF=$< ECO_LEFS="$(call eco_lefs,$(ECO_LEVEL))" ECO_DATABASE=$(ECO_RESULTS)/6_1_fill.odb \
		$(call pnr_run,flow/eco/database.tcl,$(ECO_LAYOUT)/database.log) || { tail -20 $(ECO_LAYOUT)/database.log; exit 1; }
	cp $(ECO_BASE)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_BASE)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(call layout,$(ECO_LEVEL),$(ECO_WORK),do-6_report) $(call eco_extra,$(ECO_LEVEL)) > $(ECO_WORK)/final.log 2>&1 \
		|| { tail -30 $(ECO_WORK)/final.log; exit 1; }
$(ECO_FINAL)/$(ECO_LEVEL).def $(ECO_FINAL)/$(ECO_LEVEL).gds &: $(ECO_RESULTS)/6_final.odb
	$(call layout,$(ECO_LEVEL),$(ECO_WORK),do-gds) $(call eco_extra,$(ECO_LEVEL)) > $(ECO_WORK)/gds.log 2>&1 \
		|| { tail -30 $(ECO_WORK)/gds.log; exit 1; }
	mkdir -p $(ECO_FINAL)
	cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL)/$(ECO_LEVEL).def
	cp $(ECO_RESULTS)/6_final.gds $(ECO_FINAL)/$(ECO_LEVEL).gds

# worst slack before and after, each from its own extracted SPEF
$(ECO_BUILD)/slack_%.rpt: $(ECO_RESULTS)/6_final.odb flow/eco/slack.tcl
	rm -f $@ $@.paths
	ECO_SLACK_REPORT=$(abspath $@) ECO_SLACK_PINS=$(abspath $(ECO_SOURCE)/pins.txt) \
		$(if $(filter after,$*),ECO_SLACK_NETS=$(abspath $(ECO_LAYOUT)/nets.txt)) \
		$(call layout_script,$(ECO_LEVEL),$(if $(filter before,$*),$(ECO_BUILD)/base,$(ECO_WORK)),flow/eco/slack.tcl) \
		$(call eco_extra,$(ECO_LEVEL)) > $(ECO_BUILD)/slack_$*.log 2>&1 || { tail -20 $(ECO_BUILD)/slack_$*.log; exit 1; }
	test -s $@

# equivalence of the new netlist with the patched RTL
$(ECO_BUILD)/prove.done: $(ECO_RESULTS)/6_final.odb $(ECO_BUILD)/synth/$(ECO_LEVEL).v
	rm -f $@
	PROVE_DESIGN=$(ECO_BUILD)/design.json $(call eco_prove,$(ECO_LEVEL)) \
		tools/prove.sh $(ECO_LEVEL) $< $(ECO_BUILD)/synth/stages $(ECO_BUILD)/prove | tee $(ECO_BUILD)/prove.log
	touch $@

# wire and vias added and removed by layer, against the base's routed DEF
$(ECO_BUILD)/masks.rpt: $(ECO_FINAL)/$(ECO_LEVEL).def scripts/eco_masks.py
	python3 scripts/eco_masks.py --base $(ECO_BASE)/$(ECO_LEVEL).def --eco $< --report $@ > /dev/null

# the stage's report
$(ECO_BUILD)/eco.rpt: $(ECO_FINAL)/$(ECO_LEVEL).def $(ECO_BUILD)/masks.rpt $(ECO_BUILD)/slack_before.rpt $(ECO_BUILD)/slack_after.rpt \
		$(ECO_BUILD)/prove.done scripts/eco_report.py
	python3 scripts/eco_report.py --eco $(ECO) --level $(ECO_LEVEL) --patch-log $(ECO_LAYOUT)/patch.log \
		--nets $(ECO_LAYOUT)/nets.txt --def $< --masks $(ECO_BUILD)/masks.rpt --before $(ECO_BUILD)/slack_before.rpt \
		--after $(ECO_BUILD)/slack_after.rpt --proof $(ECO_BUILD)/prove.log --slew-limit $(ECO_SLEW_LIMIT) > $@
eco-level: $(ECO_BUILD)/eco.rpt
	cat $<
endif
