# After the clock tree: each bank gets a clock buffer of its own beside the nearest
# leaf buffer of the register tree, then the constraints are read again with the
# tree built (port budgets count from the mean register arrival), and timing is repaired.

set block [ord::get_db_block]

# Whether a tree buffer reaches the clock port through buffers alone. The banks'
# clock is free running, so a leaf behind a clock gate would change their function.
proc ungated {buffer} {
  set port_net [[[ord::get_db_block] findBTerm clk] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [[$buffer findITerm A] getNet]
    if {$net eq $port_net} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set buffer $driver
  }
  return 0
}

# Leaf nets: driven by a free-running buffer of the tree and loading register clock pins
proc leaf_nets {block} {
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        incr sinks
      }
    }
    if {$driver ne "" && $sinks > 0 && [string match BUF* [[$driver getMaster] getName]] && [ungated $driver]} {
      lappend leaves [list $net $driver]
    }
  }
  return $leaves
}

set leaves [leaf_nets $block]
if {![llength $leaves]} {
  error "post_cts: no leaf nets of the register tree"
}
foreach entry $::bank_clock_pins {
  lassign $entry iterm old_net
  lassign [$iterm getAvgXY] found px py
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net driver
    lassign [$driver getLocation] dx dy
    set distance [expr {abs($dx - $px) + abs($dy - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  # A bank's clock pin loads as much as a leaf's registers together, so the bank gets a
  # buffer of its own beside the leaf's buffer, on the net that feeds that buffer.
  set leaf_driver ""
  foreach other $leaves {
    if {[lindex $other 0] eq $best} {
      set leaf_driver [lindex $other 1]
    }
  }
  set feed [[$leaf_driver findITerm A] getNet]
  set bank [$iterm getInst]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SLICE_BANK_CLOCK_BUFFER)] [$bank getName]_clkbuf]
  $buffer setLocation {*}[$leaf_driver getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  set bank_net [odb::dbNet_create $block [$bank getName]_clk]
  $bank_net setSigType CLOCK
  [$buffer findITerm Y] connect $bank_net
  $iterm connect $bank_net
  puts "post_cts: [$bank getName]/[[$iterm getMTerm] getName] beside [$leaf_driver getName], on [$feed getName]"
}
global_connect
detailed_placement

# The tree is built: constraints again, so that port budgets follow it
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
