# Placement gate of the top: the stage fails on a constraint gap, a stray slice or an unconnected supply

set block [ord::get_db_block]
set faults {}

# The check reads the flow's constraints as written, without the functional view of placement
unset_case_analysis [get_ports {scan_en test_mode}]

# Every endpoint is timed; check_setup returns 1 when it finds nothing
with_output_to_variable setup_report { set setup_clean [check_setup -verbose] }
if {!$setup_clean} {
  lappend faults "check_setup: [string trim $setup_report]"
}

# Every object that the constraints name exists: read them again with finders that refuse an empty match
set finders {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach finder $finders {
  rename $finder strict_$finder
  proc $finder {args} [string map [list FINDER $finder] {
    set found [strict_FINDER {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      error "FINDER $args matches nothing"
    }
    return $found
  }]
}
set sdc_error [catch {read_sdc $::env(TOP_SDC)} message]
foreach finder $finders {
  rename $finder {}
  rename strict_$finder $finder
}
if {$sdc_error} {
  lappend faults "constraints: $message"
}

# Slices lie fixed inside the core, on the slice grid, in R0, apart from each other
set core [$block getCoreArea]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dmc_slice"} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend faults "slice $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$inst getOrient] ne "R0"} {
    lappend faults "slice $name is turned [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "slice $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % 432 || $y % 2160} {
    lappend faults "slice $name is off the 0.432 x 2.160 um grid of rows and tracks"
  }
  foreach other $slices {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "slices $name and [$other getName] overlap"
    }
  }
  lappend slices $inst
}
if {[llength $slices] != 8} {
  lappend faults "found [llength $slices] slices, not 8"
}

# Every supply pin is on its net, and each net is one connected grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend faults "power grid $net: $message"
  }
}

if {[llength $faults]} {
  foreach fault [lrange $faults 0 49] {
    puts "placement check: $fault"
  }
  utl::error FLW 140 "Top placement check failed with [llength $faults] faults."
}
utl::info FLW 141 "Top placement check passed: constraints, slices and supplies."
