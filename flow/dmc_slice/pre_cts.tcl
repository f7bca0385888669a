# Before the clock tree: clock wires as the tree will route them (M5), and the
# banks taken off the clock so that the tree builder does not give them a macro
# tree of their own. post_cts.tcl hangs them on the register tree again.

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
