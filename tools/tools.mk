# synthesis, place and route, simulation and equivalence checking
SYNTHESIS ?= gatesyn
PLACE_AND_ROUTE ?= $(shell command -v laypnr)
SIMULATOR ?= poppy
EQUIVALENCE ?= eqcheck
TOOL_THREADS ?= 8

# $(call synthesize,LEVEL,FOLDER[,SOURCES]): netlist FOLDER/LEVEL.v, cell counts, stages for equivalence
# The run record turns a constraint that fails to read into exit code 2.
synthesize = SYNTH_THREADS=$(TOOL_THREADS) $(SYNTHESIS) --run-record $(2)/synth.run.json tools/synth.tcl $(1) $(2) $(3)

# $(call layout,LEVEL,WORK,TARGETS): OpenROAD-flow-scripts on the router, from the synthesized netlist
# The netlist and constraints are copied in as the flow's synthesis results, which -o keeps make from redoing.
# -o matches only the flow's own spelling of a target, so the work folder is passed as an absolute path.
# The flow runs one step at a time: some of its steps write a second result that no rule names, which a
# parallel make looks for too early.
layout_results = $(2)/results/asap7/$(1)/base
layout = $(MAKE) -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/$(1)/config.mk WORK_HOME=$(abspath $(2)) \
	OPENROAD_EXE=$(PLACE_AND_ROUTE) NUM_CORES=$(TOOL_THREADS) ROUTER_HOOKS_TCL=$(abspath tools/router_hooks.tcl) \
	-o $(abspath $(call layout_results,$(1),$(2)))/1_2_yosys.v \
	-o $(abspath $(call layout_results,$(1),$(2)))/1_2_yosys.sdc $(3)
# The netlist and constraints are copied only when their content changed, so that the flow, which
# goes by dates, redoes nothing for an identical netlist; its own import (1_synth) goes with a new one.
layout_inputs = mkdir -p $(call layout_results,$(1),$(2)) && \
	if ! cmp -s $(3) $(call layout_results,$(1),$(2))/1_2_yosys.v; then \
		rm -f $(call layout_results,$(1),$(2))/1_synth.odb $(call layout_results,$(1),$(2))/1_synth.sdc; \
		cp $(3) $(call layout_results,$(1),$(2))/1_2_yosys.v; fi && \
	if ! cmp -s constraints/$(1).sdc $(call layout_results,$(1),$(2))/1_2_yosys.sdc; then \
		cp constraints/$(1).sdc $(call layout_results,$(1),$(2))/1_2_yosys.sdc; fi

# $(call layout_script,LEVEL,WORK,SCRIPT): a script of our own in the flow's setting
layout_script = $(call layout,$(1),$(2),run) RUN_SCRIPT=$(abspath $(3))

# $(call simulate,FILE_LIST,TOP,SEED)
simulate = $(SIMULATOR) sim -f $(1) --top $(2) --seed $(3)

# $(call simulate_gates,FILE_LIST,TOP,SEED): a netlist with the kit's cell models, timing checks and path delays off
simulate_gates = $(SIMULATOR) sim -nospecify --timescale 1ns/1ps --threads $(TOOL_THREADS) -f $(1) --top $(2) --seed $(3)

# $(call prove,JOB)
prove = $(EQUIVALENCE) --config $(1)

# $(call pnr_run,SCRIPT,LOG): a script of our own in the place-and-route tool, outside the flow
pnr_run = $(PLACE_AND_ROUTE) -exit $(1) > $(2) 2>&1

# $(call timing_run,SCRIPT,LOG): a timing script of our own in OpenSTA
timing_run = sta -no_splash -exit $(1) > $(2) 2>&1

# $(call signoff_run,CONFIG,OUT,ARGS): the sign-off command with its own output folder
signoff_run = signoff run $(1) --out $(2) $(3)
