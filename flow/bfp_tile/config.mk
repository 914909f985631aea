export DESIGN_NAME = bfp_tile
export DESIGN_NICKNAME = bfp_tile
export PLATFORM = asap7
export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
export NUM_CORES ?= 4

# libraries
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
export CORNERS = slow fast
export MACRO_NAMES = fakeram_256x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# the platform list sets DFFHQx4 free, which has no scan twin, and full and half adders stay out of
# the hash trees
# The platform's list also bars every scan flip-flop, so repair buffered the weak SDFHx1 where one size
# up costs a fifth of a buffer's area; only the SDFL family stays barred.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* FAx1_ASAP7_75t_* HAxp5*

# constraints
export SDC_FILE = $(PROJECT_ROOT)/constraints/bfp_tile.sdc
export LONGLIFE_TCL = $(PROJECT_ROOT)/build/longlife/bfp_tile.tcl

# floorplan
export TILE_UTILIZATION = 52
export TILE_GROWTH = 28
export TILE_ASPECT = 1.355
export PRE_FLOORPLAN_TCL = $(DESIGN_DIR)/outline.tcl
export FOOTPRINT_TCL = $(DESIGN_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros.tcl
export TAPCELL_TCL = $(DESIGN_DIR)/taps.tcl
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl
# The top meets the tile's M6 supply pins only at its M7 via stacks, at these x from the tile's left
# edge in every orientation: a VDD strap at each, with its VSS strap 0.64 um east. Over the line
# buffers they stand closer, since those draw the most current.
export TILE_STACKS_VDD = 2.70 13.50 24.30 35.10 45.90 56.70 67.50 78.30 85.40 94.30 103.50 110.70 121.50
export TILE_STACKS_VSS = 3.34 14.14 24.94 35.74 46.54 57.34 68.14 78.94 86.04 94.94 104.14 111.34 122.14

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M2

# placement
export SCAN_CHAINS = core_clk 0 4
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/scan_chains.tcl
export PLACE_DENSITY = 0.60
# spare islands, every cell within 25 um of one at the end: 20 um here leaves room for legalization
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/spare_cells.tcl
export SPARE_REACH = 20
# The tile keeps the islands of its signed-off 1.2 layout, placed with the offset counted from the end of a
# row segment that stops short of the island's point (flow/fixed_runs.tcl): every cell lies within 19 um.
export FIXED_RUNS_FROM_ROW_END = 1
export SPARE_CLOCK = core_clk
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Timing-driven placement weights nets but adds no buffers: those of its repair passes, made while the
# cells were still spread, ended as chains of buffers side by side once the cells had closed up.
export GPL_KEEP_OVERFLOW = 0

# clock tree
# The tree is built without timing repair, which follows in the hook once the port budgets count
# from the built tree.
export TILE_CONSTRAINTS = $(SDC_FILE)
export PRE_CTS_TCL = $(DESIGN_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(DESIGN_DIR)/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_SLEW_AIM = 25
export CTS_ARGS = -max_skew 30 -max_slew $(CLOCK_SLEW_AIM)
# Over the endpoints that hold repair touched in release 1.0, sign-off's hold slack came out at most 4.2 ps
# below the repairing stage's own, and 5.9 ps below on the first tile with delay cells (runs/buffers_01.rst,
# runs/tile_18_buffers.rst), so the repair keeps 8 ps in hand.
export HOLD_SLACK_MARGIN = 8
export POWER_RECOVERY = 100

# global route
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/global_route.tcl

# layout stream
# Neither macro has a layout of its own in the kit, so both stay empty cells in the stream.
export GDS_ALLOW_EMPTY = fake.*
