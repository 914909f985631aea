# own checks of both levels, beside the sign-off command
.PHONY: own-checks check-netlist-tile check-netlist-top check-scan-tile check-scan-top check-xcheck-tile \
	check-xcheck-top check-slvt check-channels check-flat-timing check-ir cell-counts check-spares check-spares-tile \
	check-spares-top check-revision check-trunks-top flat-hold-trace flat-hold-classes check-bench-faults

# A metal-only ECO of the top stands in for the routed top with ECO_CHECK=NAME: its final DEF, parasitics and
# database, its sign-off run, and its patched copy of the sources for the checks that read the top's RTL or
# revision. The copy's own checks patches (eco/NAME/checks*.patch) change their expected values.
ECO_CHECK ?=
ifneq ($(ECO_CHECK),)
ECO_CHECK_BUILD ?= $(BUILD)/eco/$(ECO_CHECK)
CHECK_SOURCES ?= $(ECO_CHECK_BUILD)/src
CHECK_TOP_DESIGN ?= $(ECO_CHECK_BUILD)/design.json
CHECK_TOP_LAYOUT ?= $(ECO_CHECK_BUILD)/final/bfp_top.def
CHECK_TOP_RESULTS ?= $(ECO_CHECK_BUILD)/flow/results/asap7/bfp_top/base
CHECK_TOP_REPORT ?= $(SIGNOFF_OUT)/eco_$(ECO_CHECK)/report.json
CHECK_TOP_VARIANT ?= $(ECO_CHECK)
endif
CHECKS ?= $(BUILD)/checks$(if $(ECO_CHECK),/eco_$(ECO_CHECK))
CHECK_PLATFORM := $(FLOW_HOME)/platforms/asap7

# limits: SLVT share in percent, channel width in um, static drop of both levels at SS in mV (2% of 0.63 V),
# distance from a cell to the nearest spare island in um, spare area in percent of the standard-cell area
SLVT_LIMIT := 28
CHANNEL_LIMIT := 12
IR_SUM_LIMIT := 12.6
SPARE_TILE_LIMIT := 25
SPARE_TOP_LIMIT := 40
SPARE_SHARE := 1.0 2.5
# width plus height of one island's box in um: 17 cells in two rows are about 6 um across
SPARE_EXTENT := 15

# final layouts and parasitics of both levels
# A placed top can stand in for the final one: CHECK_TOP_LAYOUT=its DEF and CHECK_TOP_SPEF_KIND=estimate,
# which times the top's wires from the placement.
CHECK_TILE_LAYOUT ?= $(BUILD)/bfp_tile/final/bfp_tile.def
CHECK_TILE_LEF ?= $(BUILD)/bfp_tile/views/bfp_tile.lef
CHECK_TILE_LIB ?= $(BUILD)/bfp_tile/views/bfp_tile_slow.lib
CHECK_TILE_SPEF ?= $(TILE_RESULTS)/6_final.spef
CHECK_TOP_LAYOUT ?= $(BUILD)/bfp_top/final/bfp_top.def
CHECK_TOP_RESULTS ?= $(TOP_RESULTS)
CHECK_TOP_SPEF_KIND ?= extracted
CHECK_TOP_SPEF ?= $(if $(filter estimate,$(CHECK_TOP_SPEF_KIND)),$(CHECKS)/bfp_top/bfp_top_estimate.spef,$(CHECK_TOP_RESULTS)/6_final.spef)
CHECK_TOP_EXISTS := $(wildcard $(CHECK_TOP_LAYOUT))

# sources of the top's RTL checks, its sign-off report, and its synthesis and placement
CHECK_SOURCES ?= .
CHECK_TOP_DESIGN ?= designs/bfp_top.json
CHECK_TOP_RTL = $(if $(wildcard $(CHECK_TOP_DESIGN)),$(shell python3 -c "import json; print(' '.join(json.load(open('$(CHECK_TOP_DESIGN)'))['files']))"))
CHECK_TILE_REPORT ?= $(SIGNOFF_OUT)/bfp_tile/report.json
CHECK_TOP_REPORT ?= $(SIGNOFF_OUT)/bfp_top/report.json
CHECK_TOP_SYNTH ?= $(BUILD)/bfp_top/synth
CHECK_TOP_PLACED ?= $(TOP_RESULTS)

own-checks: check-scan-tile check-scan-top check-xcheck-tile check-xcheck-top check-slvt check-channels \
	check-flat-timing check-ir cell-counts check-spares check-revision check-trunks-top check-bench-faults

# netlists of the layouts, written by the router without fill, decap and tap cells
check-netlist-tile:
	mkdir -p $(CHECKS)/bfp_tile
	NETLIST_DESIGN=$(CHECK_TILE_LAYOUT) NETLIST_OUT=$(CHECKS)/bfp_tile/bfp_tile.v \
		$(call pnr_run,scripts/write_netlist.tcl,$(CHECKS)/bfp_tile/netlist.log) \
		|| { tail -20 $(CHECKS)/bfp_tile/netlist.log; exit 1; }
check-netlist-top:
	mkdir -p $(CHECKS)/bfp_top
	NETLIST_DESIGN=$(CHECK_TOP_LAYOUT) NETLIST_OUT=$(CHECKS)/bfp_top/bfp_top.v NETLIST_BLOCK_LEFS=$(CHECK_TILE_LEF) \
		$(if $(filter estimate,$(CHECK_TOP_SPEF_KIND)),NETLIST_ESTIMATE_SPEF=$(CHECK_TOP_SPEF) NETLIST_BLOCK_LIBS=$(CHECK_TILE_LIB)) \
		$(call pnr_run,scripts/write_netlist.tcl,$(CHECKS)/bfp_top/netlist.log) \
		|| { tail -20 $(CHECKS)/bfp_top/netlist.log; exit 1; }

# scan shift through every chain, with the kit's cell models
# $(call scan_shift,TOP,NETLISTS,WORK)
scan_shift = python3 scripts/scan_shift.py prepare --top $(1) $(addprefix --netlist ,$(2)) \
	$(addprefix --macro ,macros/fakeram_256x64.sv macros/fakeregfile_64x64.sv) \
	--models $(CHECK_PLATFORM)/verilog/stdcell --clock-gate tb/models/ICGx1_ASAP7_75t_R.sv --work $(3) && \
	status=0 && { $(call simulate_gates,$(3)/files.f,scan_shift_tb,1) > $(3)/simulation.log 2>&1 || status=$$?; } && \
	python3 scripts/scan_shift.py judge --work $(3) --log $(3)/simulation.log --status $$status
check-scan-tile: check-netlist-tile
	$(call scan_shift,bfp_tile,$(CHECKS)/bfp_tile/bfp_tile.v,$(CHECKS)/scan_bfp_tile)
check-scan-top: check-netlist-tile check-netlist-top
	$(call scan_shift,bfp_top,$(CHECKS)/bfp_tile/bfp_tile.v $(CHECKS)/bfp_top/bfp_top.v,$(CHECKS)/scan_bfp_top)

# spare islands of both levels: distance from every cell, share of the area, each island complete and tied
CHECK_CELL_LEFS := $(addprefix $(CHECK_PLATFORM)/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeregfile_64x64.lef)
check-spares: check-spares-tile check-spares-top
check-spares-tile:
	python3 scripts/spare_islands.py --def $(CHECK_TILE_LAYOUT) $(addprefix --lef ,$(CHECK_CELL_LEFS)) \
		--limit $(SPARE_TILE_LIMIT) --share $(SPARE_SHARE) --extent-limit $(SPARE_EXTENT)
check-spares-top:
	python3 scripts/spare_islands.py --def $(CHECK_TOP_LAYOUT) $(addprefix --lef ,$(CHECK_CELL_LEFS) $(CHECK_TILE_LEF)) \
		--limit $(SPARE_TOP_LIMIT) --share $(SPARE_SHARE) --extent-limit $(SPARE_EXTENT)

# revision field of the top: one tie of each pair read, up to its bit of the output register, the pair side by side
check-revision: check-netlist-top
	python3 scripts/revision_nets.py --netlist $(CHECKS)/bfp_top/bfp_top.v --def $(CHECK_TOP_LAYOUT) \
		$(addprefix --lef ,$(CHECK_CELL_LEFS)) --statement $(CHECK_SOURCES)/release/revision.svh

# four-state run of the RTL from all X through a reset of the minimum length
# $(call xcheck,LEVEL,SOURCES,ROOT): ROOT holds the models and the testbench
XCHECK_MODELS := macros/fakeram_256x64.sv macros/fakeregfile_64x64.sv tb/models/ICGx1_ASAP7_75t_R.sv \
	tb/models/TIEHIx1_ASAP7_75t_R.sv tb/models/TIELOx1_ASAP7_75t_R.sv
xcheck = test -n "$(strip $(2))" || { echo "xcheck: no RTL sources of the $(1)"; exit 1; }; \
	mkdir -p $(CHECKS)/xcheck_$(1) && \
	printf '%s\n' $(2) $(addprefix $(3)/,$(XCHECK_MODELS) scripts/xcheck_$(1)_tb.sv) +incdir+$(CHECK_SOURCES)/release \
		> $(CHECKS)/xcheck_$(1)/files.f && \
	status=0 && { $(call simulate,$(CHECKS)/xcheck_$(1)/files.f,xcheck_$(1)_tb,1) > $(CHECKS)/xcheck_$(1)/simulation.log 2>&1 \
		|| status=$$?; } && \
	{ grep "xcheck:" $(CHECKS)/xcheck_$(1)/simulation.log || true; } && \
	test $$status -eq 0 && grep -q "^xcheck: end" $(CHECKS)/xcheck_$(1)/simulation.log
check-xcheck-tile:
	$(call xcheck,tile,$(TILE_RTL),.)
check-xcheck-top:
	$(call xcheck,top,$(CHECK_TOP_RTL),$(CHECK_SOURCES))

# the top bench's status run on a copy of the sources, clean and with each fault patch of tests/faults
# The clean copy must pass. A patched copy must fail with the bench's message for the fault, and a run that
# the time limit ends counts as not caught, whatever it printed.
BENCH_FAULTS := start_from_phase_build start_copies_phase
BENCH_FAULT_SAYS := start phase bit
BENCH_FAULT_TEST := status
BENCH_FAULT_LIMIT_S := 300
BENCH_FAULT_COPIED := rtl tb macros release
BENCH_FAULT_DESIGN = $(CHECK_SOURCES)/designs/bfp_top.json
bench_fault_json = $(shell python3 -c "import json; d = json.load(open('$(BENCH_FAULT_DESIGN)')); print(' '.join($(1)))")
BENCH_FAULT_FILES = $(call bench_fault_json,d['files'] + d['bench']['files'])
BENCH_FAULT_INCS = $(call bench_fault_json,d['inc'] + d['bench']['inc'])
check-bench-faults: bench-fault-clean $(addprefix bench-fault-,$(BENCH_FAULTS))
bench_fault_work = $(CHECKS)/bench_faults/$*
bench-fault-%: FORCE
	@test -n "$(strip $(BENCH_FAULT_FILES))" || { echo "bench faults: no files in $(BENCH_FAULT_DESIGN)"; exit 1; }
	rm -rf $(bench_fault_work)
	mkdir -p $(bench_fault_work)
	cp -r $(addprefix $(CHECK_SOURCES)/,$(BENCH_FAULT_COPIED)) $(bench_fault_work)/
	$(if $(filter-out clean,$*),patch -d $(bench_fault_work) -p1 --forward --batch --no-backup-if-mismatch \
		< tests/faults/$*.patch > $(bench_fault_work)/patch.log 2>&1 || { cat $(bench_fault_work)/patch.log; exit 1; })
	printf '%s\n' $(addprefix $(bench_fault_work)/,$(XCHECK_MODELS) $(BENCH_FAULT_FILES)) \
		$(addprefix +incdir+$(bench_fault_work)/,$(BENCH_FAULT_INCS)) > $(bench_fault_work)/files.f
	status=0 && { timeout $(BENCH_FAULT_LIMIT_S) $(call simulate,$(bench_fault_work)/files.f,bfp_top_tb,1) \
		+test=$(BENCH_FAULT_TEST) > $(bench_fault_work)/simulation.log 2>&1 || status=$$?; } && \
	{ grep -m 3 "$(BENCH_FAULT_SAYS)\|^ERROR\|^BENCH" $(bench_fault_work)/simulation.log || true; } && \
	if [ "$*" = clean ]; then \
		test $$status -eq 0 && grep -q "^BENCH PASS" $(bench_fault_work)/simulation.log \
			|| { echo "bench faults: the clean $(BENCH_FAULT_TEST) run failed, status $$status"; exit 1; }; \
	else \
		test $$status -ne 0 -a $$status -ne 124 && grep -q "$(BENCH_FAULT_SAYS)" $(bench_fault_work)/simulation.log \
			|| { echo "bench faults: $* not caught by the $(BENCH_FAULT_TEST) run, status $$status"; exit 1; }; \
	fi && \
	echo "bench faults: $* as expected, status $$status"

# SLVT share of each level and of the block of eight tiles and the top
check-slvt:
	python3 scripts/slvt_share.py --tile $(CHECK_TILE_LAYOUT) --top $(CHECK_TOP_LAYOUT) --tiles 8 --limit $(SLVT_LIMIT)

# channels between neighbouring tiles of a row, and the spine between the rows
check-channels:
	python3 scripts/channel_widths.py --top $(CHECK_TOP_LAYOUT) --lef $(CHECK_TILE_LEF) --limit $(CHANNEL_LIMIT)

# flat timing across the hierarchy, one session for each mode and corner
# Without a top layout the tile is timed alone, which the report lists as not checked.
# The aged sessions are setup at SS in func mode with the aging factor on every cell, clock cells too:
# the tile alone, the top with the tile's slow view, and both levels flat.
FLAT_SESSIONS := func_SS func_FF shift_SS shift_FF aged_tile aged_top aged_flat
check-flat-timing: $(addprefix $(CHECKS)/flat/,$(addsuffix .rpt,$(FLAT_SESSIONS)))
	cat $^
	! grep -H "^\(MISS\|NOT CHECKED\)" $^
$(CHECKS)/flat/%.rpt: check-netlist-tile $(if $(CHECK_TOP_EXISTS),check-netlist-top) FORCE
	mkdir -p $(CHECKS)/flat
	rm -f $@
	FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) FLAT_REPORT=$@ \
		FLAT_TILE_NETLIST=$(CHECKS)/bfp_tile/bfp_tile.v FLAT_TILE_SPEF=$(CHECK_TILE_SPEF) \
		$(if $(CHECK_TOP_EXISTS),FLAT_TOP_NETLIST=$(CHECKS)/bfp_top/bfp_top.v FLAT_TOP_SPEF=$(CHECK_TOP_SPEF) \
			FLAT_TOP_SPEF_KIND="$(subst estimate,placement estimate,$(CHECK_TOP_SPEF_KIND))") \
		$(call timing_run,scripts/flat_timing.tcl,$(CHECKS)/flat/$*.log) || true
	test -s $@ || { grep "flat_timing" $(CHECKS)/flat/$*.log; tail -5 $(CHECKS)/flat/$*.log; exit 1; }

$(CHECKS)/flat/aged_tile.rpt: check-netlist-tile FORCE
	mkdir -p $(CHECKS)/flat
	rm -f $@
	FLAT_MODE=func FLAT_CORNER=SS FLAT_AGING=all FLAT_LEVEL=tile FLAT_REPORT=$@ \
		FLAT_TILE_NETLIST=$(CHECKS)/bfp_tile/bfp_tile.v FLAT_TILE_SPEF=$(CHECK_TILE_SPEF) \
		$(call timing_run,scripts/flat_timing.tcl,$(CHECKS)/flat/aged_tile.log) || true
	test -s $@ || { grep "flat_timing" $(CHECKS)/flat/aged_tile.log; tail -5 $(CHECKS)/flat/aged_tile.log; exit 1; }
$(CHECKS)/flat/aged_top.rpt: check-netlist-top FORCE
	mkdir -p $(CHECKS)/flat
	rm -f $@
	FLAT_MODE=func FLAT_CORNER=SS FLAT_AGING=all FLAT_REPORT=$@ FLAT_TILE_VIEW=$(CHECK_TILE_LIB) \
		FLAT_TILE_NETLIST=$(CHECKS)/bfp_tile/bfp_tile.v FLAT_TILE_SPEF=$(CHECK_TILE_SPEF) \
		FLAT_TOP_NETLIST=$(CHECKS)/bfp_top/bfp_top.v FLAT_TOP_SPEF=$(CHECK_TOP_SPEF) \
		FLAT_TOP_SPEF_KIND="$(subst estimate,placement estimate,$(CHECK_TOP_SPEF_KIND))" \
		$(call timing_run,scripts/flat_timing.tcl,$(CHECKS)/flat/aged_top.log) || true
	test -s $@ || { grep "flat_timing" $(CHECKS)/flat/aged_top.log; tail -5 $(CHECKS)/flat/aged_top.log; exit 1; }
$(CHECKS)/flat/aged_flat.rpt: check-netlist-tile check-netlist-top FORCE
	mkdir -p $(CHECKS)/flat
	rm -f $@
	FLAT_MODE=func FLAT_CORNER=SS FLAT_AGING=all FLAT_REPORT=$@ \
		FLAT_TILE_NETLIST=$(CHECKS)/bfp_tile/bfp_tile.v FLAT_TILE_SPEF=$(CHECK_TILE_SPEF) \
		FLAT_TOP_NETLIST=$(CHECKS)/bfp_top/bfp_top.v FLAT_TOP_SPEF=$(CHECK_TOP_SPEF) \
		FLAT_TOP_SPEF_KIND="$(subst estimate,placement estimate,$(CHECK_TOP_SPEF_KIND))" \
		$(call timing_run,scripts/flat_timing.tcl,$(CHECKS)/flat/aged_flat.log) || true
	test -s $@ || { grep "flat_timing" $(CHECKS)/flat/aged_flat.log; tail -5 $(CHECKS)/flat/aged_flat.log; exit 1; }

# static drop of the tile and of the top, from their sign-off runs
check-ir:
	python3 scripts/ir_sum.py --tile-report $(CHECK_TILE_REPORT) --top-report $(CHECK_TOP_REPORT) \
		$(if $(CHECK_TOP_VARIANT),--top-variant $(CHECK_TOP_VARIANT)) \
		--tile-limits signoff/bfp_tile.limits.toml --top-limits signoff/bfp_top.limits.toml --corner SS --limit $(IR_SUM_LIMIT)

# cells of both levels at synthesis, placement and the final layout beside the estimates, and the top's
# cells by unit in its synthesized and final netlists (a report: the estimates are no limits)
# Each level's stages are read in a work folder of the checks that links its placed and final databases,
# which an ECO takes from two builds.
CELL_LIBERTY := $(CHECK_PLATFORM)/lib/NLDM
CHECK_TILE_PLACED ?= $(TILE_RESULTS)
CHECK_TILE_RESULTS ?= $(TILE_RESULTS)
cell_work = $(CHECKS)/cells/$(1)_work
# $(call cell_links,LEVEL,PLACED,FINAL)
cell_links = rm -rf $(call cell_work,$(1)) && mkdir -p $(call layout_results,$(1),$(call cell_work,$(1))) && \
	for file in 3_place.odb 3_place.sdc; do ln -s $(abspath $(2))/$$file $(call layout_results,$(1),$(call cell_work,$(1)))/; done && \
	for file in 6_final.odb 6_final.sdc; do ln -s $(abspath $(3))/$$file $(call layout_results,$(1),$(call cell_work,$(1)))/; done
cell-counts: check-netlist-top
	mkdir -p $(CHECKS)/cells
	$(call cell_links,bfp_tile,$(CHECK_TILE_PLACED),$(CHECK_TILE_RESULTS))
	$(call cell_links,bfp_top,$(CHECK_TOP_PLACED),$(CHECK_TOP_RESULTS))
	for stage in 3_place 6_final; do \
		CELLS_STAGE=$$stage $(call layout_script,bfp_tile,$(abspath $(call cell_work,bfp_tile)),scripts/layout_cells.tcl) \
			> $(CHECKS)/cells/bfp_tile_$$stage.log 2>&1 || { tail -20 $(CHECKS)/cells/bfp_tile_$$stage.log; exit 1; }; \
		CELLS_STAGE=$$stage $(call layout_script,bfp_top,$(abspath $(call cell_work,bfp_top)),scripts/layout_cells.tcl) \
			TILE_VIEWS=$(abspath $(TOP_TILE_VIEWS)) \
			> $(CHECKS)/cells/bfp_top_$$stage.log 2>&1 || { tail -20 $(CHECKS)/cells/bfp_top_$$stage.log; exit 1; }; \
	done
	python3 scripts/cell_counts.py --tile-synth $(BUILD)/bfp_tile/synth/synth.log --top-synth $(CHECK_TOP_SYNTH)/synth.log \
		$(foreach level,bfp_tile bfp_top,$(foreach stage,3_place 6_final,--layout-log $(CHECKS)/cells/$(level)_$(stage).log)) \
		> $(CHECKS)/cells/counts.rpt
	python3 scripts/cell_breakdown.py --netlist $(CHECK_TOP_SYNTH)/bfp_top.v --liberty-dir $(CELL_LIBERTY) \
		> $(CHECKS)/cells/bfp_top_synth_units.rpt
	python3 scripts/cell_breakdown.py --netlist $(CHECKS)/bfp_top/bfp_top.v --liberty-dir $(CELL_LIBERTY) \
		> $(CHECKS)/cells/bfp_top_final_units.rpt
	cat $(CHECKS)/cells/counts.rpt $(CHECKS)/cells/bfp_top_synth_units.rpt $(CHECKS)/cells/bfp_top_final_units.rpt

# clock wire by layer on the top's final DEF, trunks held to the long-life file's floor
check-trunks-top:
	mkdir -p $(CHECKS)/trunks
	rm -f $(CHECKS)/trunks/bfp_top.rpt
	TRUNK_DESIGN=$(abspath $(CHECK_TOP_LAYOUT)) TRUNK_REPORT=$(abspath $(CHECKS)/trunks/bfp_top.rpt) \
		$(call layout_script,bfp_top,$(abspath $(CHECKS)/trunks/work),scripts/clock_trunk_layers.tcl) \
		TILE_VIEWS=$(abspath $(TOP_TILE_VIEWS)) > $(CHECKS)/trunks/bfp_top.log 2>&1 \
		|| { tail -20 $(CHECKS)/trunks/bfp_top.log; exit 1; }
	cat $(CHECKS)/trunks/bfp_top.rpt

# hold slack of the tile's endpoints at the repairing stage (4_cts) against sign-off's netlist and parasitics at FF
hold-margin: check-netlist-tile
	mkdir -p $(CHECKS)/hold
	$(call layout_script,bfp_tile,$(TILE_WORK),scripts/endpoint_slack.tcl) REPORT_STAGE=4_cts \
		SLACK_OUT=$(abspath $(CHECKS)/hold/stage.rpt) > $(CHECKS)/hold/stage.log 2>&1 || { tail -20 $(CHECKS)/hold/stage.log; exit 1; }
	FLAT_MODE=func FLAT_CORNER=FF FLAT_LEVEL=tile FLAT_REPORT=$(CHECKS)/hold/signoff_session.rpt \
		FLAT_HOLD_ENDPOINTS=$(CHECKS)/hold/signoff.rpt \
		FLAT_TILE_NETLIST=$(CHECKS)/bfp_tile/bfp_tile.v FLAT_TILE_SPEF=$(SIGNOFF_OUT)/bfp_tile/parasitics/FF.spef \
		$(call timing_run,scripts/flat_timing.tcl,$(CHECKS)/hold/signoff.log) || true
	test -s $(CHECKS)/hold/signoff.rpt || { tail -5 $(CHECKS)/hold/signoff.log; exit 1; }
	python3 scripts/hold_margin.py --stage $(CHECKS)/hold/stage.rpt --signoff $(CHECKS)/hold/signoff.rpt \
		--margin-ps $(shell sed -n 's/^export HOLD_SLACK_MARGIN = //p' flow/bfp_tile/config.mk) | tee $(CHECKS)/hold/margin.rpt

# worst hold endpoints of flat timing at FF, with both clock paths through both levels, and the endpoints
# named in TRACE_PINS
TRACE_LIST ?= 40
flat-hold-trace: check-netlist-tile check-netlist-top
	mkdir -p $(CHECKS)/flat
	FLAT_MODE=func FLAT_CORNER=FF FLAT_REPORT=$(CHECKS)/flat/trace_func_FF.rpt TRACE_REPORT=$(CHECKS)/flat/hold_trace.rpt \
		TRACE_TABLE=$(CHECKS)/flat/hold_table.tsv TRACE_LIST=$(TRACE_LIST) \
		FLAT_TILE_NETLIST=$(CHECKS)/bfp_tile/bfp_tile.v FLAT_TILE_SPEF=$(CHECK_TILE_SPEF) \
		FLAT_TOP_NETLIST=$(CHECKS)/bfp_top/bfp_top.v FLAT_TOP_SPEF=$(CHECK_TOP_SPEF) TRACE_PINS='$(TRACE_PINS)' \
		$(call timing_run,scripts/hold_trace.tcl,$(CHECKS)/flat/hold_trace.log) || { tail -5 $(CHECKS)/flat/hold_trace.log; exit 1; }
	grep -A3 "^Endpoint" $(CHECKS)/flat/hold_trace.rpt | head -12

# the worst flat hold endpoints of the trace by class, beside the top's repairing stage (the hold repair after the
# tree, 4_cts on placement parasitics at FF) and its sign-off at FF, both read on the top-level endpoint
CHECK_TOP_SIGNOFF_TIMING ?= $(dir $(CHECK_TOP_REPORT))timing/func/FF/sta.tsv
flat-hold-classes: flat-hold-trace
	mkdir -p $(CHECKS)/hold_top
	$(call layout_script,bfp_top,$(abspath $(CHECKS)/hold_top/flow),scripts/endpoint_slack.tcl) REPORT_STAGE=4_cts \
		RESULTS_DIR=$(abspath $(CHECK_TOP_RESULTS)) TILE_VIEWS=$(abspath $(TOP_TILE_VIEWS)) \
		SLACK_OUT=$(abspath $(CHECKS)/hold_top/stage.rpt) > $(CHECKS)/hold_top/stage.log 2>&1 \
		|| { tail -20 $(CHECKS)/hold_top/stage.log; exit 1; }
	python3 scripts/hold_classes.py --table $(CHECKS)/flat/hold_table.tsv --stage $(CHECKS)/hold_top/stage.rpt \
		--signoff $(CHECK_TOP_SIGNOFF_TIMING) \
		--margin-ps $(shell sed -n 's/^export HOLD_SLACK_MARGIN = //p' flow/bfp_top/config.mk) > $(CHECKS)/hold_top/classes.rpt
	cat $(CHECKS)/hold_top/classes.rpt
