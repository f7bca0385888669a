# After global route and its repairs: inputs' hold once more, on routed estimates
source $::env(TOP_FLOW_DIR)/port_hold.tcl
pad_port_hold global_routing
