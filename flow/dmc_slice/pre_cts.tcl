# Before the clock tree: clock wires as the tree will route them (M5), the banks
# taken off the clock so that the tree builder does not give them a macro tree of
# their own (post_cts.tcl hangs them on the register tree again), and the large
# clock gates copied by placement.

set_wire_rc -clock -layer M5

set ::bank_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "clk"} {
      lappend ::bank_clock_pins [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
}
if {[llength $::bank_clock_pins] != $::env(SLICE_BANKS)} {
  error "pre_cts: found [llength $::bank_clock_pins] bank clock pins, expected $::env(SLICE_BANKS)"
}
puts "pre_cts: [llength $::bank_clock_pins] bank clock pins taken off [lsort -unique [lmap p $::bank_clock_pins {lindex $p 1}]]"

# Copies of the large clock gates, one for each group of registers placed together.
# A gate that clocks a whole unit puts a deep subtree behind it, and the tree builder then
# delays every free-running register to match; copies at the leaves keep both equally deep.
proc gate_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Recursive bisection on the longer side
proc split_sinks {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set points {}
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $iterm $x $y]
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  # whole groups on each side, so that only the last one is short
  set groups [expr {([llength $sinks] + $limit - 1) / $limit}]
  set cut [expr {($groups / 2) * $limit}]
  set low [lmap p [lrange $sorted 0 [expr {$cut - 1}]] {lindex $p 0}]
  set high [lmap p [lrange $sorted $cut end] {lindex $p 0}]
  return [concat [split_sinks $low $limit] [split_sinks $high $limit]]
}

set gate_group $::env(SLICE_GATE_GROUP)
set gate_copies 0
set gate_block [ord::get_db_block]
foreach gate [$gate_block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set gclk [$gate findITerm GCLK]
  set net [$gclk getNet]
  if {$net eq "NULL"} {
    continue
  }
  set sinks [gate_sinks $net]
  if {[llength $sinks] <= $gate_group} {
    continue
  }
  set groups [split_sinks $sinks $gate_group]
  set index 0
  foreach group $groups {
    set sx 0
    set sy 0
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] x y
      incr sx $x
      incr sy $y
    }
    set cx [expr {$sx / [llength $group]}]
    set cy [expr {$sy / [llength $group]}]
    if {$index == 0} {
      # the gate itself serves the first group
      $gate setLocation $cx $cy
      incr index
      continue
    }
    set copy [odb::dbInst_create $gate_block [$gate getMaster] "[$gate getName]_copy$index"]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set copy_net [odb::dbNet_create $gate_block "[$net getName]_copy$index"]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation $cx $cy
    $copy setPlacementStatus PLACED
    incr index
    incr gate_copies
  }
  puts "pre_cts: [$gate getName] with [llength $sinks] registers in [llength $groups] groups of at most $gate_group"
}
puts "pre_cts: $gate_copies clock gate copies"
if {$gate_copies > 0} {
  detailed_placement
  estimate_parasitics -placement
  repair_design
  detailed_placement
}
