# Timing view of the hardened slice for one corner, and its abstract

set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(SLICE_ODB)
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics: extracted once the slice is routed, estimated before
if {$::env(SLICE_SPEF) ne ""} {
  read_spef $::env(SLICE_SPEF)
} else {
  estimate_parasitics -placement
}

# The tree's insertion delay goes into the arcs; the source latency stays with the top.
if {$::env(SLICE_CLOCKED)} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name dmc_slice_$corner -cell_name dmc_slice $view_dir/dmc_slice_$corner.lib

if {$::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
