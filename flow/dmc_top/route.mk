# Top clock tree and routing settings for the flow scripts: the placement
# settings, and on top of them those of the stages from the clock tree on

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
export TOP_FLOW_DIR

# Clock tree: the slices' clock pins are macro sinks, balanced by the insertion
# delay that their timing views give; timing is repaired once the constraints
# are read again with the tree built
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 24
export CTS_CLUSTER_DIAMETER = 30

# Slice trunk (post_cts.tcl): BUFx12f repeaters at most 110 um apart. On the fitted M6 and M7
# values a repeated line costs 0.51 ps/um at 110 to 150 um and 0.58 at 60 um, with a slew
# of 71 ps at 110 um; BUFx16f and BUFx24 are slower at every spacing.
export TRUNK_BUFFER = BUFx12f_ASAP7_75t_L
export TRUNK_SPACING = 110
# Latest slice register minus the top's mean register arrival, in ps, as the estimate
# gives them; the delay buffers come in steps of about 17 ps.
export CLOCK_GAP_MIN = -15
export CLOCK_GAP_MAX = 5

# Margins before routing. Hold padding cannot be taken back once routed, and with 15 ps
# here the cube-memory inputs came out 19 to 24 ps over hold at sign-off's fast corner
# and 13 to 18 ps short of setup at the slow one, so the routed repair sets their hold.
export HOLD_SLACK_MARGIN = 5
export SETUP_SLACK_MARGIN = 5
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export TNS_END_PERCENT = 100
export SKIP_REPORT_METRICS = 1

# Routing: signals from M2, the clock from M4, both up to M7 over the slices
export MIN_CLK_ROUTING_LAYER = M4
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export ADDITIONAL_GDS = $(SLICE_GDS)
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/post_grt.tcl

# Routed repairs
include $(TOP_FLOW_DIR)/eco.mk
