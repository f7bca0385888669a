# Top scan chains, one set for each clock, stitched by location after a first placement

set block [ord::get_db_block]

global_placement -density [place_density_with_lb_addon]

# Clock of a flop: its clock net, or the net in front of the clock gate that drives it
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set net [[[$iterm getInst] findITerm CLK] getNet]
    }
  }
  return [$net getName]
}

set flops {clk {} pclk {}}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root $inst]
  if {![dict exists $flops $root]} {
    utl::error FLW 131 "[$inst getName] is clocked by $root, which has no scan chains."
  }
  dict lappend flops $root $inst
}

# Nearest-neighbour tour over buckets of 20 um, from the flop nearest the chains' first port.
# The strips are thin and far apart, so a snake over bands would jump across the die between them.
proc tour {insts start} {
  set size 20000
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set place($inst) [list $x $y]
    lappend bucket([expr {$x / $size}],[expr {$y / $size}]) $inst
  }
  set ordered {}
  lassign $start x y
  while {[array size bucket]} {
    set column [expr {$x / $size}]
    set row [expr {$y / $size}]
    set best {}
    set best_distance {}
    for {set ring 0} {$best eq "" || $ring <= $found_ring + 1} {incr ring} {
      for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
        for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j} {
          if {max(abs($i - $column), abs($j - $row)) != $ring || ![info exists bucket($i,$j)]} {
            continue
          }
          foreach inst $bucket($i,$j) {
            lassign $place($inst) u v
            set distance [expr {abs($u - $x) + abs($v - $y)}]
            if {$best eq "" || $distance < $best_distance} {
              set best $inst
              set best_distance $distance
              set best_key $i,$j
              set found_ring $ring
            }
          }
        }
      }
    }
    lappend ordered $best
    set remaining [lsearch -all -inline -not -exact $bucket($best_key) $best]
    if {[llength $remaining]} {
      set bucket($best_key) $remaining
    } else {
      unset bucket($best_key)
    }
    lassign $place($best) x y
  }
  return $ordered
}

# The flops behind one clock gate in a row, the gates' groups in nearest-first order. A shift hop
# between two gates' flops is timed over two branches of the tree, whose on-chip variation the
# repair padded with hold cells (0.9 a hop in release 1.0), while hops under one leaf needed none.
proc gate_tour {insts start} {
  set groups {}
  foreach inst $insts {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set centres {}
  dict for {net members} $groups {
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    dict set centres $net [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  }
  set ordered {}
  lassign $start x y
  while {[dict size $groups]} {
    set best {}
    dict for {net centre} $centres {
      lassign $centre u v
      set distance [expr {abs($u - $x) + abs($v - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    set members [tour [dict get $groups $best] [list $x $y]]
    lappend ordered {*}$members
    lassign [[lindex $members end] getLocation] x y
    dict unset groups $best
    dict unset centres $best
  }
  return $ordered
}

foreach {clock ports} [list clk $::env(CLK_SCAN_CHAINS) pclk $::env(PCLK_SCAN_CHAINS)] {
  set chain_count [llength $ports]
  set first_port [[$block findBTerm "scan_in\[[lindex $ports 0]\]"] getBBox]
  set ordered [gate_tour [dict get $flops $clock] [list [$first_port xMin] [$first_port yMin]]]

  set flop_count [llength $ordered]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $flop_count / $chain_count}]
    set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
    set members [lrange $ordered $first $last]

    # A chain must not end on the first stage of a synchronizer, whose output the crossing check follows.
    while {[string match {*stage\[0\]*} [[lindex $members end] getName]]} {
      set members [linsert [lrange $members 0 end-1] end-1 [lindex $members end]]
    }

    set port [lindex $ports $chain]
    set scan_in [$block findBTerm "scan_in\[$port\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$port\]"]
      $scan_in connect $previous
    }
    foreach inst $members {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }

    # The port was tied low in the RTL; its tie cell goes and the last flop drives it.
    set scan_out [$block findBTerm "scan_out\[$port\]"]
    set old_net [$scan_out getNet]
    if {$old_net ne "NULL"} {
      foreach iterm [$old_net getITerms] {
        set driver [$iterm getInst]
        if {![string match TIE* [[$driver getMaster] getName]]} {
          utl::error FLW 132 "scan_out\[$port\] is driven by [$driver getName], not by a tie cell."
        }
        odb::dbInst_destroy $driver
      }
      $scan_out disconnect
      odb::dbNet_destroy $old_net
    }
    $scan_out connect $previous
    utl::info FLW 133 "Chain $port on $clock: [llength $members] flops."
  }
}
