# Slot offset ECO on the closed, routed slice: the patched RTL's cones go into the
# database, the new cells are placed in free space with every other cell held, and
# only the nets that changed are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_start.odb 5_start.sdc
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db [ord::get_db]

proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

remove_fillers
set before [cell_places]
set closed_file [open $::env(RESULTS_DIR)/eco_closed_cells.txt w]
puts $closed_file [join [dict keys $before] \n]
close $closed_file

# Names the patch uses
proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    error "slice_eco: no master $name"
  }
  return $found
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "slice_eco: no net on port $name"
  }
  return [$bterm getNet]
}

proc pin_net {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "slice_eco: the closed slice has no register $inst_name"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] ${inst_name}_${pin}]
    [$inst findITerm $pin] connect $net
  }
  return $net
}

# The net behind a port's input buffer, where the closed slice's own loads hang
proc behind_port {name} {
  set net [port_net $name]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  return $net
}

proc scan_enable {} {
  return [port_net scan_en]
}

set ::moved_pins {}
proc move_data_pin {inst_name net} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "slice_eco: the closed slice has no register $inst_name"
  }
  set iterm [$inst findITerm D]
  lappend ::moved_pins [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect $net
}

source $::env(ECO_PATCH_TCL)
# The patched netlist wires the new gates' SE to the test_mode port itself. On the port they
# loaded the slice's pin with 20 fF, against under 1 fF in the closed slice, and the top's
# driver missed the view's slew limit at that pin.
foreach gate $new_gates {
  set test_enable [$gate findITerm SE]
  if {[$test_enable getNet] eq [port_net test_mode]} {
    $test_enable disconnect
    $test_enable connect [behind_port test_mode]
  }
}
# The new gates drive their ten registers with no buffer behind them, so they take a strong cell
# to keep the clock slew under its limit.
foreach gate $new_gates {
  $gate swapMaster [master $::env(SLICE_ECO_CLOCK_GATE)]
}

# Again, now that the new registers exist for the constraints to name
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
puts "slice_eco: [llength $new_cells] cells added, [llength $new_flops] flops, [llength $new_gates] clock gates"

# Sweep: logic left without a load goes, in rounds, and so do nets left without pins
set removed {}
set touched_names $::moved_pins
while {1} {
  set dead {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [regexp {^(SDF|DFF|ICG|TAP|DECAP|FILL)} [$master getName]]} {
      continue
    }
    set outputs 0
    set loads 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      incr outputs
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      incr loads [llength [$net getBTerms]]
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          incr loads
        }
      }
    }
    if {$outputs > 0 && $loads == 0} {
      lappend dead $inst
    }
  }
  if {![llength $dead]} {
    break
  }
  foreach inst $dead {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets $net
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      } else {
        lappend touched_names [$net getName]
      }
    }
  }
}
set removed_file [open $::env(RESULTS_DIR)/eco_removed.txt w]
puts $removed_file [join [lsort $removed] \n]
close $removed_file
puts "slice_eco: [llength $removed] cells of the old cones removed"

# Global placement of the new cells alone: the closed slice's cells are held as obstacles, so
# the new cells spread into the free space around their cones, and away from the crowded
# configuration words
set placed_before {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [$inst getPlacementStatus] ne "FIRM"} {
    lappend placed_before [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus FIRM
  }
}
foreach inst $new_cells {
  $inst setPlacementStatus NONE
}
global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
foreach entry $placed_before {
  lassign $entry inst status
  $inst setPlacementStatus $status
}

# New clock gates take the clock of the nearest configuration word's gate, whose tree the
# closed slice balanced for a gate of ten to sixteen registers
set word_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [string match {u_cfg_regs.g_*} [$inst getName]]
      && [lsearch -exact $new_gates $inst] < 0} {
    lappend word_gates $inst
  }
}
if {![llength $word_gates]} {
  error "slice_eco: no clock gate of a configuration word in the closed slice"
}
foreach gate $new_gates {
  lassign [$gate getLocation] gx gy
  set best ""
  foreach other $word_gates {
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $gx) + abs($oy - $gy)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  set clock_net [[$best findITerm CLK] getNet]
  [$gate findITerm CLK] connect $clock_net
  lappend touched_names [$clock_net getName]
  puts "slice_eco: [$gate getName] on [$clock_net getName], as [$best getName]"
}

# Scan enable: each new flop takes it from the nearest flop of the closed slice, whose branch of the
# scan enable tree is near, rather than from the port
set closed_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [lsearch -exact $new_flops $inst] < 0} {
    lappend closed_flops [list {*}[$inst getLocation] $inst]
  }
}
foreach flop $new_flops {
  lassign [$flop getLocation] fx fy
  set best ""
  foreach entry $closed_flops {
    lassign $entry x y other
    set distance [expr {abs($x - $fx) + abs($y - $fy)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  set enable_net [[$best findITerm SE] getNet]
  [$flop findITerm SE] disconnect
  [$flop findITerm SE] connect $enable_net
  lappend touched_names [$enable_net getName]
}

# Scan: the chains are traced from their ports, and each gets eight of the new flops in a
# run of their own, spliced in ahead of the chain's flop nearest to them
proc scan_next {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [[$iterm getMTerm] getName]
    if {$name eq "SI" && [string match SDF* [[$inst getMaster] getName]]} {
      return $iterm
    }
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      set found [scan_next [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}
proc scan_buffer {net location name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [master BUFx2_ASAP7_75t_R] $name]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set out [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm Y] connect $out
  return $out
}
set chains {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set flops {}
  set net [port_net "scan_in\[$chain\]"]
  while {1} {
    set si [scan_next $net]
    if {$si eq ""} {
      break
    }
    lappend flops $si
    set net [[[$si getInst] findITerm QN] getNet]
  }
  if {[llength $flops] < 2} {
    error "slice_eco: chain $chain could not be traced from its port"
  }
  lappend chains $flops
  puts "slice_eco: chain $chain holds [llength $flops] flops"
}
set ordered {}
foreach flop $new_flops {
  lassign [$flop getLocation] x y
  lappend ordered [list $y $x $flop]
}
set ordered [lsort -integer -index 0 [lsort -integer -index 1 $ordered]]
set per_chain [expr {([llength $ordered] + $::env(SCAN_CHAINS) - 1) / $::env(SCAN_CHAINS)}]
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set group [lrange $ordered [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  if {![llength $group]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach entry $group {
    lassign [[lindex $entry 2] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set cx [expr {$sum_x / [llength $group]}]
  set cy [expr {$sum_y / [llength $group]}]
  set best ""
  foreach si [lindex $chains $chain] {
    lassign [[$si getInst] getLocation] x y
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $si
      set best_distance $distance
    }
  }
  # A buffer at each end of the run keeps its long wires off the flops' functional outputs.
  set feed [scan_buffer [$best getNet] [[$best getInst] getLocation] slot_offset_scan_in_$chain]
  lappend touched_names [[$best getNet] getName]
  foreach entry $group {
    set flop [lindex $entry 2]
    [$flop findITerm SI] connect $feed
    set feed [[$flop findITerm QN] getNet]
  }
  set feed [scan_buffer $feed [$flop getLocation] slot_offset_scan_out_$chain]
  $best disconnect
  $best connect $feed
  puts "slice_eco: [llength $group] flops ahead of [[$best getInst] getName] in chain $chain"
}

# Legal places for the new cells alone
proc hold_old {before status} {
  foreach name [dict keys $before] {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus $status
    }
  }
}
hold_old $before LOCKED
detailed_placement -max_displacement {60 30}
hold_old $before PLACED
check_placement -verbose

# Repair on sign-off's parasitics of the closed slice; the new nets are timed on estimates.
# The cells of the closed slice are held, so only new cells are sized and buffers added.
estimate_parasitics -placement
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
puts "slice_eco: before repair"
report_worst_slack -max
report_worst_slack -min
proc hold_sizes {before value} {
  foreach name [dict keys $before] {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL"} {
      $inst setDoNotTouch $value
    }
  }
}
hold_sizes $before 1
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SLICE_ECO_SETUP_MARGIN) -skip_last_gasp
set_dont_use [get_lib_cells {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_L}]
repair_timing -hold -hold_margin $::env(SLICE_ECO_HOLD_MARGIN) -setup_margin $::env(SLICE_ECO_SETUP_GUARD)
hold_sizes $before 0
hold_old $before LOCKED
detailed_placement -max_displacement {60 30}
hold_old $before PLACED
check_placement -verbose

# Wires of every net at a new, moved or resized cell, and of every net that lost or gained a pin
set after [cell_places]
set touched {}
foreach name $touched_names {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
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
puts "slice_eco: [expr {[dict size $after] - [dict size $before]}] cells more, [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -droute_end_iter 64

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

puts "slice_eco: after, changed nets on estimates, the rest on sign-off's parasitics"
report_worst_slack -max
report_worst_slack -min

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
