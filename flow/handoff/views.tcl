# Hand-off views of a routed level in one mode and corner: its constraints written out flat,
# and on request its timing model and abstract

proc fail {message} {
  puts stderr "views: $message"
  exit 1
}

set design $::env(VIEW_DESIGN)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set out_dir $::env(VIEW_OUT)
set sdc_dir $::env(VIEW_SDC_DIR)
foreach path [concat $::env(VIEW_LIBS) $::env(VIEW_ODB) $::env(VIEW_SPEF) $sdc_dir/$mode.sdc] {
  if {![file readable $path]} {
    fail "missing input $path"
  }
}

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $sdc_dir/$mode.sdc
set_propagated_clock [all_clocks]

if {$::env(VIEW_WRITE_SDC)} {
  write_sdc $out_dir/${design}_$mode.sdc
}

# The model would count the ports' driving cells into every arc, so the strongest buffer
# stands in for them.
if {$::env(VIEW_WRITE_MODEL)} {
  set_driving_cell -lib_cell BUFx24_ASAP7_75t_R -pin Y [all_inputs]
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name ${design}_$corner -cell_name $design $out_dir/${design}_$corner.lib
}

if {$::env(VIEW_WRITE_LEF)} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
}
