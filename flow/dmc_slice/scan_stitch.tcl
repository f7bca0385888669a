# Scan chains stitched by location after a first placement

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

global_placement -density [place_density_with_lb_addon]

# Flops in a snake over rows of bands, so each chain stays local
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set core [$block getCoreArea]
set band_height [expr {([$core yMax] - [$core yMin]) / (2 * $chain_count)}]
set ordered {}
foreach inst $flops {
  lassign [$inst getLocation] x y
  set band [expr {($y - [$core yMin]) / $band_height}]
  set along [expr {$band % 2 ? -$x : $x}]
  lappend ordered [list $band $along $inst]
}
# lsort is stable, so sorting by band last keeps the order along each band
set ordered [lsort -integer -index 1 $ordered]
set ordered [lsort -integer -index 0 $ordered]

# Cut the snake into equal chains
set flop_count [llength $ordered]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  for {set index $first} {$index <= $last} {incr index} {
    set inst [lindex $ordered $index 2]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The port was tied low in the RTL; its tie cell goes and the last flop drives it.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$scan_out getNet]
  if {$old_net ne "NULL"} {
    foreach iterm [$old_net getITerms] {
      set driver [$iterm getInst]
      if {![string match TIE* [[$driver getMaster] getName]]} {
        utl::error FLW 111 "scan_out\[$chain\] is driven by [$driver getName], not by a tie cell."
      }
      odb::dbInst_destroy $driver
    }
    $scan_out disconnect
    odb::dbNet_destroy $old_net
  }
  $scan_out connect $previous
}
utl::info FLW 112 "Stitched $flop_count scan flops into $chain_count chains."
