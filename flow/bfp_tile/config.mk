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

# the platform list sets DFFHQx4 free, which has no scan twin
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# constraints
export SDC_FILE = $(PROJECT_ROOT)/constraints/bfp_tile.sdc
export LONGLIFE_TCL = $(PROJECT_ROOT)/build/longlife/bfp_tile.tcl

# floorplan
export TILE_UTILIZATION = 52
export TILE_GROWTH = 30
export TILE_ASPECT = 1.355
export PRE_FLOORPLAN_TCL = $(DESIGN_DIR)/outline.tcl
export FOOTPRINT_TCL = $(DESIGN_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros.tcl
export TAPCELL_TCL = $(DESIGN_DIR)/taps.tcl
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M2

# placement
export SCAN_CHAINS = core_clk 0 4
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/scan_chains.tcl
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
