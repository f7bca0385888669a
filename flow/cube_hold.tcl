# Hold at the cube-memory inputs on sign-off's parasitics of a routed top, at the fast corner:
# the ten worst endpoints with the terms of their hold check

foreach name {CUBE_ODB CUBE_LIBS CUBE_SDC CUBE_SPEF CUBE_OUT} {
  if {![info exists ::env($name)]} {
    puts stderr "cube_hold: $name is not set"
    exit 1
  }
}
foreach path [concat $::env(CUBE_ODB) $::env(CUBE_LIBS) $::env(CUBE_SDC) $::env(CUBE_SPEF)] {
  if {![file readable $path]} {
    puts stderr "cube_hold: missing input $path"
    exit 1
  }
}

foreach lib $::env(CUBE_LIBS) {
  read_liberty $lib
}
read_db $::env(CUBE_ODB)
read_spef $::env(CUBE_SPEF)
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(CUBE_SDC)
set_propagated_clock [all_clocks]

set mean [mean_clock_arrival clk]
set reference [lindex [array names ::clock_arrival::chosen clk,*] 0]
if {$reference eq ""} {
  puts stderr "cube_hold: no reference register for the port budgets"
  exit 1
}
set reference_pin [get_pins [lindex [split $reference ,] 1]]
set launch [get_property $reference_pin arrival_min_rise]

set out [open $::env(CUBE_OUT) w]
puts $out [format "mean clk arrival %.1f ps; port budgets count from %s, early arrival %.1f ps" \
  $mean [get_full_name $reference_pin] $launch]
# capture: late clock arrival at the capturing register; then that less the mean and less the budget's
# register (early); the path without hold cells; the hold cells' delay; uncertainty and library hold
puts $out [format "%-40s %7s %7s %7s %7s %7s %7s %5s %7s" endpoint capture "-mean" "-budget" path "hold" "margin" cells slack]
# The path objects do not outlive the next timing query, so their ends and slacks are read first.
set worst {}
foreach path [sta::find_timing_paths -path_delay min -through [get_ports {cm_rsp_valid cm_rsp_data[*] cm_req_ready}] \
    -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
  lappend worst [list [get_full_name [$path pin]] [expr {[$path slack] * 1e12}]]
}
set ends 0
foreach end $worst {
  lassign $end end_name slack
  set end_pin [get_pins $end_name]
  set capture [get_property [get_pins -of_objects [get_cells -of_objects $end_pin] -filter "name == CLK"] arrival_max_rise]
  # Hold cells between the port and the register, traced back through the buffers
  set pad_delay 0.0
  set pad_count 0
  set pin $end_pin
  while 1 {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver eq "" || ![string match BUF* [get_property [get_cells -of_objects $driver] ref_name]]} {
      break
    }
    set cell [get_cells -of_objects $driver]
    set input [get_pins -of_objects $cell -filter "direction == input"]
    if {[string match hold* [get_full_name $cell]]} {
      set pad_delay [expr {$pad_delay + [get_property $driver arrival_min_rise] - [get_property $input arrival_min_rise]}]
      incr pad_count
    }
    set pin $input
  }
  set arrival [get_property $end_pin arrival_min_rise]
  set required [expr {$arrival - $slack}]
  set data [expr {$arrival - $launch - $pad_delay}]
  puts $out [format "%-40s %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %5d %7.1f" [get_full_name $end_pin] $capture \
    [expr {$capture - $mean}] [expr {$capture - $launch}] $data $pad_delay [expr {$required - $capture}] $pad_count $slack]
  incr ends
}
close $out
if {$ends == 0} {
  puts stderr "cube_hold: no hold path from the cube-memory inputs"
  exit 1
}
