# Second repair of the ECO slice, timed on sign-off's parasitics of the ECO layout
# (ECO_SPEF_SLOW and ECO_SPEF_FAST). The closed slice's cells stay as they are: only
# buffers are added and new cells sized, and only new cells are placed.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
puts "slice_eco_signoff: before"
report_worst_slack -max
report_worst_slack -min

set block [ord::get_db_block]
set closed {}
foreach name [split [string trim [read [open $::env(RESULTS_DIR)/eco_closed_cells.txt]]] \n] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    lappend closed $inst
  }
}
puts "slice_eco_signoff: [llength $closed] cells of the closed slice held"

proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    dict set places [$inst getName] [list [[$inst getMaster] getWidth] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

remove_fillers
set before [cell_places]
global_route -start_incremental

# The closed slice's cells may change threshold, which keeps their places; then they are held.
repair_timing -setup -setup_margin $::env(SLICE_ECO_SIGNOFF_SETUP_MARGIN) -sequence vt_swap -skip_last_gasp
foreach inst $closed {
  $inst setDoNotTouch 1
}
repair_design
repair_timing -setup -setup_margin $::env(SLICE_ECO_SIGNOFF_SETUP_MARGIN) -skip_last_gasp
set_dont_use [get_lib_cells {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_L}]
repair_timing -hold -hold_margin $::env(SLICE_ECO_SIGNOFF_HOLD_MARGIN) -setup_margin $::env(SLICE_ECO_SETUP_GUARD)
foreach inst $closed {
  $inst setDoNotTouch 0
  $inst setPlacementStatus LOCKED
}
detailed_placement -max_displacement {60 30}
foreach inst $closed {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of every net at a new, moved or resized cell are routed again; a change of threshold
# keeps the cell's pins, so it needs none
set after [cell_places]
set touched {}
dict for {name place} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $place} {
    continue
  }
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "slice_eco_signoff: [expr {[dict size $after] - [dict size $before]}] cells added, [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -droute_end_iter 64

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

puts "slice_eco_signoff: after, changed nets on estimates, the rest on sign-off's parasitics"
report_worst_slack -max
report_worst_slack -min

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
