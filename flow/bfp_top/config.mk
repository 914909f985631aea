export DESIGN_NAME = bfp_top
export DESIGN_NICKNAME = bfp_top
export PLATFORM = asap7
export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
export NUM_CORES ?= 4

# libraries
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
export CORNERS = slow fast
# The platform's list bars every scan flip-flop; freed, the weak SDFHx1 is sized up where repair would
# otherwise buffer it. The SDFL family stays barred.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*

# tile views
# A placement-stage abstract can stand in for the routed tile's views: pass its folder as TILE_VIEWS.
export TILE_VIEWS ?= $(PROJECT_ROOT)/build/bfp_tile/views
export ADDITIONAL_LEFS = $(TILE_VIEWS)/bfp_tile.lef
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(wildcard $(TILE_VIEWS)/bfp_tile_slow.lib)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(wildcard $(TILE_VIEWS)/bfp_tile_fast.lib)
export ADDITIONAL_LIBS = $(wildcard $(TILE_VIEWS)/bfp_tile_slow.lib)
# the typical corner serves the top's own timing view of that corner
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(wildcard $(TILE_VIEWS)/bfp_tile_typical.lib)

# constraints
export SDC_FILE = $(PROJECT_ROOT)/constraints/bfp_top.sdc
export LONGLIFE_TCL = $(PROJECT_ROOT)/build/longlife/bfp_top.tcl

# wire estimates
export LAYER_PARASITICS_FILE = $(DESIGN_DIR)/wire_rc.tcl

# floorplan
export TOP_MARGIN = 10
export TILE_CHANNEL = 12
export SPINE_TRACK_SHARE = 45
export PIN_TRACK_SHARE = 45
export REGION_DENSITY = 25
export PRE_FLOORPLAN_TCL = $(DESIGN_DIR)/outline.tcl
export FOOTPRINT_TCL = $(DESIGN_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/tiles.tcl
export TAPCELL_TCL = $(DESIGN_DIR)/taps.tcl
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M2

# placement
export SCAN_CHAINS = core_clk 32 4 fabric_clk 36 2
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/scan_chains.tcl
export PLACE_DENSITY = 0.45
# revision tie pairs and spare islands, every cell within 40 um of an island at the end; a second pass
# of islands before legalization for the repair's and the ports' buffers and the clock trunks' root
# (detail_place_start.tcl); each island in two rows, since a whole run does not fit between the taps of
# the die's margins
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/global_place_finish.tcl
export PRE_DETAIL_PLACE_TCL = $(DESIGN_DIR)/detail_place_start.tcl
export SPARE_REACH = 35
export SPARE_SHIFT = 70
export SPARE_ROWS = 2
export SPARE_CLOCK = core_clk
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.7
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Timing-driven placement adds no buffers: those of its repair passes, made while the cells were still
# spread, ended as chains of buffers side by side. The repeaters of the long wires come from the repair
# after placement, which first spreads the cells around them (resize_spread.tcl).
export GPL_KEEP_OVERFLOW = 0
export PRE_RESIZE_TCL = $(DESIGN_DIR)/resize_spread.tcl

# clock tree
# Both trunks are built by hand and the tree builder grows the register trees below their taps.
# Timing repair follows in the hook, once the port budgets count from the built tree.
export TOP_CONSTRAINTS = $(SDC_FILE)
export PRE_CTS_TCL = $(DESIGN_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(DESIGN_DIR)/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_TRUNK_CELL = BUFx16f_ASAP7_75t_R
export CLOCK_TRUNK_SPAN = 75
export CLOCK_DELAY_CELL = BUFx4_ASAP7_75t_R
export CLOCK_DELAY_LIMIT = 40
export CLOCK_SLEW_AIM = 25
export CTS_ARGS = -max_skew 40 -max_slew $(CLOCK_SLEW_AIM)
# Over the endpoints that hold repair touched in release 1.0, sign-off's hold slack came out at most 4.2 ps
# below the repairing stage's own, and 5.9 ps below on the first tile with delay cells (runs/buffers_01.rst,
# runs/tile_18_buffers.rst), so the repair keeps 8 ps in hand.
export HOLD_SLACK_MARGIN = 8
export POWER_RECOVERY = 100
# port registers: the registers within this many cells of an input port, and their clock gates, hang on
# taps of their own, which are clocked ahead of the others by the lead given for their clock, in ps
# (cts_prepare.tcl, cts_finish.tcl)
export PORT_REGISTER_LEVELS = 3
export PORT_CLOCK_LEAD = fabric_clk 40
# a reset synchronizer's first stage is clocked within this many ps of its clock's port registers (cts_finish.tcl)
export RESET_STAGE_AIM = 25
# other registers that sign-off counts among the port registers, within this many ps after the repair
export PORT_REGISTER_AIM = 10
# a register further than this many ps ahead of its clock's first percentile gets delay cells (cts_finish.tcl)
export EARLY_REGISTER_GAP = 15

# global route
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/global_route.tcl
# slew and capacitance repaired again after the setup and hold repairs, 10% under the limits
export POST_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/global_route_finish.tcl
export GRT_SLEW_MARGIN = 10
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -verbose

# final report
export PRE_FINAL_REPORT_TCL = $(DESIGN_DIR)/final_rc.tcl

# layout stream, with the routed tile's stream merged in
# The tile's SRAMs have no layout of their own in the kit and stay empty cells.
export TILE_GDS ?= $(PROJECT_ROOT)/build/bfp_tile/final/bfp_tile.gds
export ADDITIONAL_GDS = $(TILE_GDS)
export GDS_ALLOW_EMPTY = fake.*
