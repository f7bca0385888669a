# Placement gate: the stage fails on a constraint gap, a stray bank or an unconnected supply

set block [ord::get_db_block]
set faults {}

# Every endpoint is timed; check_setup returns 1 when it finds nothing
with_output_to_variable setup_report { set setup_clean [check_setup -verbose] }
if {!$setup_clean} {
  set findings [lsearch -all -inline -not [split $setup_report "\n"] {*\[WARNING *}]
  lappend faults "check_setup: [string trim [join $findings "\n"]]"
}

# Every object that the constraints name exists: read them again with finders that refuse an empty match
foreach finder {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $finder strict_$finder
  proc $finder {args} [string map [list FINDER $finder] {
    set found [strict_FINDER {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      error "FINDER $args matches nothing"
    }
    return $found
  }]
}
set sdc_error [catch {read_sdc $::env(SLICE_SDC)} message]
foreach finder {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $finder {}
  rename strict_$finder $finder
}
if {$sdc_error} {
  lappend faults "constraints: $message"
}

# Banks lie fixed inside the core, on the manufacturing grid, apart from each other
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    lappend faults "bank $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "bank $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "bank $name is off the manufacturing grid"
  }
  foreach other $banks {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "banks $name and [$other getName] overlap"
    }
  }
  lappend banks $inst
}
if {![llength $banks]} {
  lappend faults "no bank found"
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
  # Cells are not on rows yet, so the grid is checked as a floorplan and the pins above.
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend faults "power grid $net: $message"
  }
}

if {[llength $faults]} {
  foreach fault [lrange $faults 0 49] {
    puts "placement check: $fault"
  }
  utl::error FLW 120 "Placement check failed with [llength $faults] faults."
}
utl::info FLW 121 "Placement check passed: constraints, banks and supplies."
