# DEF of a saved stage, for the sign-off tool and the floorplan checks

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(DEF_STAGE).odb $::env(DEF_SDC)
write_def $::env(RESULTS_DIR)/$::env(DEF_STAGE).def
write_verilog -remove_cells {TAPCELL*} $::env(RESULTS_DIR)/$::env(DEF_STAGE).v
