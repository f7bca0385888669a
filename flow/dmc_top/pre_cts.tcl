# Before the clock tree: clock wires estimated on M6 and M7, the layers that
# the trunk takes over the slices, and the slices taken off the clock. The tree
# builder then builds the register tree alone, and post_cts.tcl gives the slices
# a trunk of their own.

source $::env(LAYER_PARASITICS_FILE)
set_wire_rc -clock -layers {M6 M7}

set ::slice_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "dmc_slice"} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend ::slice_clock_pins $iterm
  $iterm disconnect
}
if {[llength $::slice_clock_pins] != 8} {
  error "pre_cts: found [llength $::slice_clock_pins] slice clock pins, expected 8"
}
