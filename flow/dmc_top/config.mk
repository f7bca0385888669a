# Top layout settings for the flow scripts

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TOP_FLOW_DIR)/../..)
include $(PROJECT_ROOT)/tools/tools.mk

export DESIGN_NAME = dmc_top
export DESIGN_NICKNAME = dmc_top
export PLATFORM = asap7
export OPENROAD_EXE = $(PNR_EXE)

# Netlist from the synthesis stage of top.mk, slice views from its abstract stage
export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export SDC_FILE = $(PROJECT_ROOT)/constraints/dmc_top/flow.sdc
export TOP_SDC = $(SDC_FILE)

# Libraries: three thresholds, LVT first for flops and clock buffers, timed at SS and FF
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/dmc_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/dmc_slice_fast.lib
export ADDITIONAL_LEFS = $(SLICE_VIEWS)/dmc_slice.lef
export ADDITIONAL_LIBS = $(SLICE_VIEWS)/dmc_slice_slow.lib

# Floorplan written by floorplan.py from the synthesized netlist
include $(WORK_HOME)/floorplan/outline.mk
export MACRO_PLACEMENT_TCL = $(WORK_HOME)/floorplan/macros.tcl
export FOOTPRINT_TCL = $(WORK_HOME)/floorplan/pins.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_TCL = $(TOP_FLOW_DIR)/tapcell.tcl
export ROW_MIN_WIDTH = 9.0
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/dmc_slice/scan_swap.tcl

# Power grid
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export M5_STRAP_WIDTH = 0.312
export M5_STRAP_SPACING = 0.312
export M5_STRAP_PITCH = 10.368
export M5_STRAP_OFFSET = 1.008
export M8_STRAP_WIDTH = 1.6
export M8_STRAP_SPACING = 1.6
export M9_STRAP_WIDTH = 1.6
export M9_STRAP_SPACING = 1.6
export M9_STRAP_PITCH = 19.44

# Placement
export LAYER_PARASITICS_FILE = $(TOP_FLOW_DIR)/wire_rc.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PLACE_DENSITY = 0.60
export GLOBAL_PLACEMENT_ARGS = -overflow 0.03
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/functional_view.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/check_place.tcl
export POST_RESIZE_TCL = $(TOP_FLOW_DIR)/repair_place.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/repair_legal.tcl
export CLK_SCAN_CHAINS = 80 81 82 83
export PCLK_SCAN_CHAINS = 84 85 86 87 88
