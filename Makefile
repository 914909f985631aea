include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

BUILD := build
LEVELS := bfp_tile bfp_top
json_files = $(shell python3 -c "import json,sys; d=json.load(open('designs/$(1).json')); print(' '.join(d['files']))")
TILE_RTL := $(call json_files,bfp_tile)
TOP_RTL := $(if $(wildcard designs/bfp_top.json),$(call json_files,bfp_top))

.PHONY: all ci test longlife hash synth tile-place tile-size tile top-place top views signoff release sources-check check-sources clean FORCE \
	handoff release-bars-tile release-bars-top
all: tile

# content stamps: a stage is redone when the content of its inputs changes, not their dates
# $(call stamp,FILE,INPUTS)
stamp = mkdir -p $(dir $(1)) && sha256sum $(2) > $(1).new && (cmp -s $(1).new $(1) || mv $(1).new $(1)) && rm -f $(1).new

# long-life set-up
longlife: $(BUILD)/longlife/bfp_tile.tcl
$(BUILD)/longlife/inputs.sha: FORCE
	@$(call stamp,$@,scripts/longlife.tcl)
$(BUILD)/longlife/bfp_tile.tcl $(BUILD)/longlife/bfp_top.tcl: $(BUILD)/longlife/inputs.sha
	tclsh scripts/longlife.tcl $(BUILD)/longlife

# hash rows of the RTL package
hash:
	python3 model/hash_rows.py

# synthesis
$(BUILD)/bfp_tile/synth/inputs.sha: FORCE
	@$(call stamp,$@,designs/bfp_tile.json $(TILE_RTL) constraints/bfp_tile.sdc tools/synth.tcl scripts/longlife.tcl)
$(BUILD)/bfp_tile/synth/bfp_tile.v: $(BUILD)/bfp_tile/synth/inputs.sha $(BUILD)/longlife/bfp_tile.tcl
	$(call synthesize,bfp_tile,$(BUILD)/bfp_tile/synth) > $(BUILD)/bfp_tile/synth/synth.log 2>&1 || { tail -20 $(BUILD)/bfp_tile/synth/synth.log; exit 1; }
synth: $(BUILD)/bfp_tile/synth/bfp_tile.v

# tile layout
TILE_WORK := $(BUILD)/bfp_tile/flow
TILE_RESULTS := $(call layout_results,bfp_tile,$(TILE_WORK))
$(TILE_RESULTS)/1_2_yosys.v: $(BUILD)/bfp_tile/synth/bfp_tile.v
	$(call layout_inputs,bfp_tile,$(TILE_WORK),$<)
$(BUILD)/bfp_tile/flow/settings.sha: FORCE
	@$(call stamp,$@,flow/bfp_tile/outline.tcl flow/bfp_tile/pins.tcl flow/bfp_tile/macros.tcl flow/bfp_tile/taps.tcl flow/bfp_tile/pdn.tcl flow/bfp_tile/scan_chains.tcl flow/scan_swap.tcl flow/scan_stitch.tcl flow/scan_common.tcl flow/spare_cells.tcl flow/fixed_runs.tcl flow/bfp_tile/config.mk constraints/bfp_tile.sdc)
$(TILE_RESULTS)/3_place.odb: $(TILE_RESULTS)/1_2_yosys.v $(BUILD)/bfp_tile/flow/settings.sha
	rm -f $(TILE_RESULTS)/2_*.odb $(TILE_RESULTS)/3_*.odb
	$(call layout,bfp_tile,$(TILE_WORK),place) > $(TILE_WORK)/place.log 2>&1 || { tail -30 $(TILE_WORK)/place.log; exit 1; }
tile-place: $(TILE_RESULTS)/3_place.odb

clean:
	rm -rf $(BUILD)/bfp_tile $(BUILD)/bfp_top $(BUILD)/longlife

# later stages of each level
TOP_WORK := $(BUILD)/bfp_top/flow
TOP_RESULTS := $(call layout_results,bfp_top,$(TOP_WORK))
-include flow/bfp_tile/rules.mk
-include flow/bfp_top/rules.mk

# placed tile held to the floorplan, scan and routing targets
TILE_PLAN := MACRO_KEEPOUT_UM=1.0 SUPPLY_PIN_LAYER=M6 PLANNED_TOP_LAYER=M6
tile-check: $(TILE_RESULTS)/3_place.odb
	$(call layout_script,bfp_tile,$(TILE_WORK),scripts/check_placed.tcl) $(TILE_PLAN) > $(TILE_WORK)/check_placed.log 2>&1 || true
	grep -E "^(PASS|MISS)|placed checks" $(TILE_WORK)/check_placed.log
	! grep -qE "^MISS|not found|^Warning: There (is|are)|Error" $(TILE_WORK)/check_placed.log
	grep -q "placed checks: 0 misses" $(TILE_WORK)/check_placed.log

# cells of the placed tile, for the size choice of the specification
tile-size: $(TILE_RESULTS)/3_place.odb
	$(call layout_script,bfp_tile,$(TILE_WORK),scripts/layout_cells.tcl) CELLS_STAGE=3_place > $(TILE_WORK)/placed_cells.log 2>&1 \
		|| { tail -20 $(TILE_WORK)/placed_cells.log; exit 1; }
	grep "^cells:" $(TILE_WORK)/placed_cells.log

# placed tile as DEF, for the early sign-off checks
$(TILE_RESULTS)/3_place.def: $(TILE_RESULTS)/3_place.odb
	DEF_FROM=$< DEF_TO=$@ $(call pnr_run,flow/write_def.tcl,$(TILE_WORK)/write_def.log)

# equivalence of the placed tile's netlist with the RTL
tile-prove: $(TILE_RESULTS)/3_place.odb
	tools/prove.sh bfp_tile $< $(BUILD)/bfp_tile/synth/stages $(BUILD)/bfp_tile/prove

# continuous integration
SIGNOFF_OUT := $(BUILD)/signoff
comma := ,
ci-bench-%:
	$(call signoff_run,signoff/$*.toml,$(SIGNOFF_OUT)/ci_$*_bench,--only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants)
ci-early-bfp_tile: $(TILE_RESULTS)/3_place.def
	$(call signoff_run,signoff/bfp_tile.toml,$(SIGNOFF_OUT)/ci_bfp_tile_early,--early $<)
ci-early-bfp_top: $(BUILD)/bfp_top/synth/bfp_top.v
	$(call signoff_run,signoff/bfp_top.toml,$(SIGNOFF_OUT)/ci_bfp_top_early,--early $<)
ci: longlife ci-bench-bfp_tile ci-bench-bfp_top check-bench-faults tile-place tile-check tile-prove ci-early-bfp_tile \
	ci-early-bfp_top
	@echo "ci: all checks passed"

include scripts/checks.mk
include tools/fold.mk
-include scripts/buffers.mk
-include scripts/eco.mk

# hand-off views of both levels: the routed database and DEF, GDS, LEF, Liberty at three corners, routed
# netlist, SPEF, the constraints of each mode written out at the slow and fast corners, and the source
# constraints with the long-life run-time files that they read; then the top's views are tried in a fresh
# session as chip integration would read them (scripts/try_views.tcl)
# $(call handoff,TOP_RESULTS,TOP_FINAL,TOP_VIEWS): the top's layout, its final DEF and GDS, and its views
HANDOFF ?= $(BUILD)/handoff
HANDOFF_SDC = $(foreach mode,func shift,$(foreach corner,slow fast,$(1).$(mode).$(corner).sdc))
define handoff
rm -rf $(HANDOFF)
mkdir -p $(HANDOFF)/bfp_tile $(HANDOFF)/bfp_top $(HANDOFF)/constraints
cp $(TILE_RESULTS)/6_final.odb $(HANDOFF)/bfp_tile/bfp_tile.odb
cp $(TILE_FINAL)/bfp_tile.def $(TILE_FINAL)/bfp_tile.gds $(TILE_VIEWS)/bfp_tile.lef $(TILE_VIEWS)/bfp_tile_*.lib \
	$(addprefix $(TILE_VIEWS)/,$(call HANDOFF_SDC,bfp_tile)) $(HANDOFF)/bfp_tile/
cp $(TILE_RESULTS)/6_final.v $(HANDOFF)/bfp_tile/bfp_tile.v
cp $(TILE_RESULTS)/6_final.spef $(HANDOFF)/bfp_tile/bfp_tile.spef
cp $(1)/6_final.odb $(HANDOFF)/bfp_top/bfp_top.odb
cp $(2)/bfp_top.def $(2)/bfp_top.gds $(3)/bfp_top.lef $(3)/bfp_top_*.lib \
	$(addprefix $(3)/,$(call HANDOFF_SDC,bfp_top)) $(HANDOFF)/bfp_top/
cp $(1)/6_final.v $(HANDOFF)/bfp_top/bfp_top.v
cp $(1)/6_final.spef $(HANDOFF)/bfp_top/bfp_top.spef
cp constraints/bfp_tile.sdc constraints/bfp_top.sdc $(BUILD)/longlife/bfp_tile.tcl $(BUILD)/longlife/bfp_top.tcl \
	$(HANDOFF)/constraints/
for corner in slow typical fast; do \
	VIEW_LEF=$(HANDOFF)/bfp_top/bfp_top.lef VIEW_LIB=$(HANDOFF)/bfp_top/bfp_top_$$corner.lib \
	TOP_DEF=$(HANDOFF)/bfp_top/bfp_top.def VIEW_CORNER=$$corner TRY_REPORT=$(HANDOFF)/try_views_$$corner.rpt \
	openroad -exit -no_splash scripts/try_views.tcl > $(HANDOFF)/try_views_$$corner.log 2>&1 \
		|| { tail -20 $(HANDOFF)/try_views_$$corner.log; exit 1; }; \
done
cat $(HANDOFF)/try_views_*.rpt
ls -l $(HANDOFF)/bfp_tile $(HANDOFF)/bfp_top $(HANDOFF)/constraints
endef

# views of both levels
views: tile tile-views tile-sdc top top-views top-sdc
	$(MAKE) --no-print-directory handoff
handoff:
	$(call handoff,$(TOP_RESULTS),$(TOP_FINAL),$(TOP_VIEWS))

# every level from the RTL to GDS, the whole sign-off of each, the tile first, then the own checks
# The committed IR-drop feed points are generated from the routed DEFs; they must match the layout
# that sign-off reads, else the generators are to be run again and their output committed.
sources-check: tile top
	$(MAKE) check-sources
check-sources:
	mkdir -p $(BUILD)/checks
	python3 signoff/bfp_tile_sources.py $(BUILD)/bfp_tile/final/bfp_tile.def $(BUILD)/checks/bfp_tile.sources.toml
	@cmp signoff/bfp_tile.sources.toml $(BUILD)/checks/bfp_tile.sources.toml || \
		{ echo "signoff/bfp_tile.sources.toml does not match the routed tile: run signoff/bfp_tile_sources.py"; exit 1; }
	python3 signoff/bfp_top_sources.py $(BUILD)/bfp_top/final/bfp_top.def $(BUILD)/checks/bfp_top.sources.toml
	@cmp signoff/bfp_top.sources.toml $(BUILD)/checks/bfp_top.sources.toml || \
		{ echo "signoff/bfp_top.sources.toml does not match the routed top: run signoff/bfp_top_sources.py"; exit 1; }
signoff: longlife tile tile-views tile-reports top top-reports sources-check
	$(call signoff_run,signoff/bfp_tile.toml,$(SIGNOFF_OUT)/bfp_tile,)
	$(call signoff_run,signoff/bfp_top.toml,$(SIGNOFF_OUT)/bfp_top,)
	$(MAKE) --no-print-directory own-checks prove-fold prove-fold-fault

# release: after the whole sign-off, both levels again with the release bars, under which no item may be open,
# and the hand-off views
# The views and the two runs under the bars read only finished results, so they go side by side.
release: signoff
	$(MAKE) --no-print-directory -j3 views release-bars-tile release-bars-top
release-bars-tile:
	$(call signoff_run,signoff/bfp_tile.toml,$(SIGNOFF_OUT)/release_bfp_tile,--release)
release-bars-top:
	$(call signoff_run,signoff/bfp_top.toml,$(SIGNOFF_OUT)/release_bfp_top,--release)
