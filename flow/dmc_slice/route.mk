# Slice clock tree and routing settings for the flow scripts: the placement
# settings, and on top of them those of the stages from the clock tree on

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Clock tree: M5 wires for the estimate, banks on the register tree, and timing
# repaired only after the constraints are read again with the tree built
export SLICE_BANKS = 3
export SLICE_BANK_CLOCK_BUFFER = BUFx8_ASAP7_75t_L
export SLICE_GATE_GROUP = 20
export PRE_CTS_TCL = $(SLICE_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(SLICE_FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 24
export CTS_CLUSTER_DIAMETER = 30
export CTS_BUF_DISTANCE = 120
export HOLD_SLACK_MARGIN = 12
export SETUP_SLACK_MARGIN = 5
export TNS_END_PERCENT = 100
export SKIP_REPORT_METRICS = 1

# Routing: M2-M5 for signals, M4-M5 for the clock
export MIN_CLK_ROUTING_LAYER = M4
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
