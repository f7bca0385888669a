# Slack of the top's worst endpoints on two parasitics files of one routed layout, side by side:
# COMPARE_FIRST is the reference (sign-off's extraction), COMPARE_SECOND the flow's own.
# One corner a session: setup at the slow corner, hold at the fast one.

proc fail {message} {
  puts stderr "compare_parasitics: $message"
  exit 1
}

foreach name {COMPARE_ODB COMPARE_LIBS COMPARE_SDC COMPARE_FIRST COMPARE_SECOND COMPARE_SIDE COMPARE_COUNT COMPARE_OUT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
foreach path [concat $::env(COMPARE_ODB) $::env(COMPARE_LIBS) $::env(COMPARE_SDC) $::env(COMPARE_FIRST) $::env(COMPARE_SECOND)] {
  if {![file readable $path]} {
    fail "missing input $path"
  }
}
set side $::env(COMPARE_SIDE)

foreach lib $::env(COMPARE_LIBS) {
  read_liberty $lib
}
read_db $::env(COMPARE_ODB)
read_spef $::env(COMPARE_FIRST)
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(COMPARE_SDC)
set_propagated_clock [all_clocks]

# Worst endpoints on the reference, then their slack on the other file
set ends {}
foreach path [sta::find_timing_paths -path_delay $side -group_path_count $::env(COMPARE_COUNT) \
    -endpoint_path_count 1 -sort_by_slack] {
  lappend ends [list [get_full_name [$path pin]] [expr {[$path slack] * 1e12}]]
}
if {[llength $ends] == 0} {
  fail "no $side paths"
}
set ends [lrange [lsort -real -index 1 $ends] 0 [expr {$::env(COMPARE_COUNT) - 1}]]

read_spef $::env(COMPARE_SECOND)
set out [open $::env(COMPARE_OUT) w]
puts $out [format "%-64s %10s %10s %8s" "endpoint ($side)" first second diff]
foreach end $ends {
  lassign $end name first
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports $name]
  }
  set property [expr {$side eq "max" ? "slack_max" : "slack_min"}]
  set second [get_property $pin $property]
  puts $out [format "%-64s %10.1f %10.1f %8.1f" $name $first $second [expr {$second - $first}]]
}
close $out
