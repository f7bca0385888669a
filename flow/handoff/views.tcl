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

# A timing model would count the ports' driving cells into every arc, so a model is written in
# a session of its own, in which the constraints' set_driving_cell is read and dropped.
if {$::env(VIEW_WRITE_MODEL) && ($::env(VIEW_WRITE_SDC) || $::env(VIEW_WRITE_LEF))} {
  fail "a timing model is written in a session of its own"
}

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
if {$::env(VIEW_WRITE_MODEL)} {
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {
    incr ::dropped_driving_cells
  }
  set ::dropped_driving_cells 0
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

if {$::env(VIEW_WRITE_MODEL)} {
  if {$::dropped_driving_cells == 0} {
    fail "the constraints of mode $mode set no driving cell to drop"
  }
  puts "views: $::dropped_driving_cells set_driving_cell dropped for the timing model"
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name ${design}_$corner -cell_name $design $out_dir/${design}_$corner.lib
}

if {$::env(VIEW_WRITE_LEF)} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
}
