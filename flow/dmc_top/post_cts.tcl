# After the register tree: the slices' trunk, an H-tree along the channels from
# the clock port, and delay at the root of whichever side is early, so that the
# registers inside the slices (trunk plus the slice's own insertion, from its
# timing view) and the top's registers see the clock at about the same time.
# The wire estimate uses the layer values fitted to sign-off's extraction, on
# which the trunk of release 1.0 came within 7 ps of sign-off's arrivals.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set delay_cell BUFx4f_ASAP7_75t_L
set ::trunk_cell $::env(TRUNK_BUFFER)
set ::trunk_spacing $::env(TRUNK_SPACING)

proc trunk_buffer {name x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::trunk_cell]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

# A straight run of the trunk, in equal steps of at most TRUNK_SPACING, with a buffer at the end of each.
# Each run is one straight line, so the repeaters stand where the wire goes.
proc trunk_run {name x0 y0 x1 y1 input} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set steps [expr {max(1, int(ceil($length / $::trunk_spacing)))}]
  set net $input
  for {set step 1} {$step <= $steps} {incr step} {
    set share [expr {double($step) / $steps}]
    set net [trunk_buffer ${name}_$step [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}] $net]
  }
  return $net
}

# Slice clock pins and the channels between the slices
set pins {}
foreach iterm $::slice_clock_pins {
  lassign [$iterm getAvgXY] found x y
  lappend pins [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $iterm]
}
set xs [lsort -real -unique [lmap pin $pins {lindex $pin 0}]]
set south_slice_top 0
foreach iterm $::slice_clock_pins {
  set box [[$iterm getInst] getBBox]
  set top [expr {double([$box yMax]) / $dbu}]
  set bottom [expr {double([$box yMin]) / $dbu}]
  if {$south_slice_top == 0 || $top < $south_slice_top} {
    set south_slice_top $top
  }
  if {![info exists north_slice_bottom] || $bottom > $north_slice_bottom} {
    set north_slice_bottom $bottom
  }
}
set channel_y [expr {($south_slice_top + $north_slice_bottom) / 2}]

# Root at the channels' middle, reached from a buffer at the clock port
set port_net [[$block findBTerm clk] getNet]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {double([$port_box xMax]) / $dbu + 2.0}]
set port_y [expr {double([$port_box yMin]) / $dbu}]
set centre_x [expr {([lindex $xs 0] + [lindex $xs end]) / 2 - 4.0}]
set feed [trunk_buffer slice_trunk_port $port_x $port_y $port_net]
set root [trunk_run slice_trunk_feed $port_x $channel_y $centre_x $channel_y $feed]

# Halves, columns and one leaf buffer for each slice in the channel beside its column
set half_count [expr {[llength $xs] / 2}]
foreach side {west east} columns [list [lrange $xs 0 $half_count-1] [lrange $xs $half_count end]] {
  set side_x [expr {([lindex $columns 0] + [lindex $columns end]) / 2 - 4.0}]
  set side_net [trunk_run slice_trunk_$side $centre_x $channel_y $side_x $channel_y $root]
  foreach column $columns {
    set column_index [lsearch -real $xs $column]
    set column_net [trunk_run slice_trunk_column$column_index $side_x $channel_y [expr {$column - 4.0}] $channel_y $side_net]
    foreach pin $pins {
      lassign $pin x y iterm
      if {$x != $column} {
        continue
      }
      set slice [[$iterm getInst] getName]
      set leaf_net [trunk_buffer slice_trunk_leaf_$slice [expr {$x - 4.0}] $channel_y $column_net]
      $iterm connect $leaf_net
    }
  }
}
global_connect

# Resets: the port buffering leaves out inputs without a port delay, and every
# switching port wants a buffer of its own
foreach port {rst_n presetn} {
  set loads [get_pins -of_objects [get_nets -of_objects [get_ports $port]] -filter "direction == input"]
  if {[llength $loads] != 1 || ![string match BUF* [get_property [get_cells -of_objects $loads] ref_name]]} {
    set buffer [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [get_nets -of_objects [get_ports $port]] \
      -buffer_name ${port}_input -net_name ${port}_input]
    set_dont_touch $buffer
    puts "post_cts: buffer behind $port"
  }
}

# The other inputs keep the buffer that port buffering put behind them: a setup repair took the
# one behind vel_ready out, and sign-off wants a buffer at every switching port.
foreach port [get_ports -filter "direction == input"] {
  if {[get_full_name $port] in {clk pclk}} {
    continue
  }
  set loads [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]
  if {[llength $loads] == 1 && [string match BUF* [get_property [get_cells -of_objects $loads] ref_name]]} {
    set_dont_touch [get_cells -of_objects $loads]
  }
}
global_connect
detailed_placement

# The tree is built: constraints again, so that port budgets follow it
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]

estimate_parasitics -placement

# The slice's own insertion, midway between its view's shortest and longest clock path
proc view_insertion {lib_file} {
  set text [read [open $lib_file]]
  set total 0.0
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type : $kind;.*?values\\(\"(\[^\"\]*)\"" $text all row]} {
      error "post_cts: no $kind in $lib_file"
    }
    set values [split $row ,]
    set total [expr {$total + [lindex $values [expr {[llength $values] / 2}]]}]
  }
  return [expr {$total / 2}]
}

proc pin_arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text all early late]} {
    error "post_cts: no arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

set insertion [view_insertion $::env(SLICE_VIEWS)/dmc_slice_slow.lib]
set slice_pins [get_pins u_slice_*/clk]
set register_root [get_pins -of_objects [get_nets -of_objects [get_ports clk]] -filter "direction == input"]
set register_root [lsearch -all -inline -not [lmap pin $register_root {get_full_name $pin}] slice_trunk_port/*]
puts "post_cts: slice view insertion $insertion ps, register tree root $register_root"
for {set round 0} {$round < 24} {incr round} {
  set registers [mean_clock_arrival clk slow]
  set slices [expr {[tcl::mathfunc::max {*}[lmap pin $slice_pins {pin_arrival $pin}]] + $insertion}]
  set gap [expr {$slices - $registers}]
  puts [format "post_cts: registers %.1f ps, latest slice %.1f ps, gap %.1f ps" $registers $slices $gap]
  if {$gap > $::env(CLOCK_GAP_MIN) && $gap < $::env(CLOCK_GAP_MAX)} {
    break
  }
  if {$gap >= $::env(CLOCK_GAP_MAX)} {
    set root_pin [get_pins $register_root]
  } else {
    set root_pin [get_pins slice_trunk_port/A]
  }
  set added [insert_buffer -buffer_cell $delay_cell -load_pins $root_pin -buffer_name clock_delay -net_name clock_delay]
  [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects [get_pins -of_objects $added -filter "direction == output"]]]] setSigType CLOCK
  global_connect
  detailed_placement
  estimate_parasitics -placement
}

# Slices well ahead of the latest get delay in front of their leaf buffer
foreach pin $slice_pins {
  set slice [lindex [split [get_full_name $pin] /] 0]
  for {set added 0} {$added < 8} {incr added} {
    set early_by [expr {$slices - $insertion - [pin_arrival $pin]}]
    if {$early_by < 20} {
      break
    }
    set added_cell [insert_buffer -buffer_cell $delay_cell -load_pins [get_pins slice_trunk_leaf_$slice/A] -buffer_name clock_delay -net_name clock_delay]
    [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects [get_pins -of_objects $added_cell -filter "direction == output"]]]] setSigType CLOCK
    global_connect
    detailed_placement
    estimate_parasitics -placement
  }
  puts [format "post_cts: %s clock at %.1f ps" $slice [pin_arrival $pin]]
}

report_clock_skew
repair_timing_helper
detailed_placement
estimate_parasitics -placement

source $::env(TOP_FLOW_DIR)/port_hold.tcl
pad_port_hold placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
