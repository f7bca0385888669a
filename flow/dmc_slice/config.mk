# Slice layout settings for the flow scripts

SLICE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(SLICE_FLOW_DIR)/../..)
include $(PROJECT_ROOT)/tools/tools.mk
include $(SLICE_FLOW_DIR)/cells.mk

export DESIGN_NAME = dmc_slice
export DESIGN_NICKNAME = dmc_slice
export PLATFORM = asap7
export OPENROAD_EXE = $(PNR_EXE)

# Netlist and constraints from the synthesis stage of flow.mk
export SYNTH_NETLIST_FILES = $(SLICE_NETLIST)
export SDC_FILE = $(PROJECT_ROOT)/constraints/dmc_slice/flow.sdc
export SLICE_SDC = $(SDC_FILE)

# Libraries: three thresholds, LVT first for flops and clock buffers, timed at SS and FF
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# The platform sets its own list after this file, so this one is an override.
override export DONT_USE_CELLS = $(SLICE_DONT_USE)

# Floorplan written by floorplan.py from the synthesized netlist
include $(WORK_HOME)/floorplan/outline.mk
export MACRO_PLACEMENT_TCL = $(WORK_HOME)/floorplan/macros.tcl
# The pins are placed with the floorplan, which also keeps the stock pin placer out.
export FOOTPRINT_TCL = $(WORK_HOME)/floorplan/pins.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 2.16
export PRE_FLOORPLAN_TCL = $(SLICE_FLOW_DIR)/dont_use.tcl
export POST_FLOORPLAN_TCL = $(SLICE_FLOW_DIR)/scan_swap.tcl

# Power grid
export PDN_TCL = $(SLICE_FLOW_DIR)/pdn.tcl
export STRAP_WIDTH = 0.312
export STRAP_SPACING = 0.312
export STRAP_PITCH = 5.184
export STRAP_OFFSET = 1.008

# Placement
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SLICE_FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(SLICE_FLOW_DIR)/check_place.tcl
export SCAN_CHAINS = 10
