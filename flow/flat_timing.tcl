# Flat timing of the top with its hardened slices, one corner and mode a session

proc fail {message} {
  puts stderr "flat timing: $message"
  exit 1
}

proc optional {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return {}
}

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set top $::env(FLAT_TOP)
set libs $::env(FLAT_LIBS)
set netlists $::env(FLAT_NETLISTS)
set top_spef $::env(FLAT_TOP_SPEF)
set sdc_files $::env(FLAT_SDC)
set block [optional FLAT_BLOCK]
set block_spef [optional FLAT_BLOCK_SPEF]
set block_count [optional FLAT_BLOCK_COUNT]
set block_clock [optional FLAT_BLOCK_CLOCK]
set out_dir $::env(FLAT_OUT)
file mkdir $out_dir

foreach path [concat $libs $netlists $top_spef $block_spef $sdc_files] {
  if {![file readable $path]} {
    fail "missing input $path"
  }
}
if {$top_spef eq "" || ($block ne "" && $block_spef eq "")} {
  fail "no SPEF given for $top or $block"
}

# Cells of the corner
foreach lib $libs {
  read_liberty $lib
}

# Both levels, linked from Liberty alone; a cell that no library or netlist holds stops the link.
foreach netlist $netlists {
  read_verilog $netlist
}
if {![link_design -no_black_boxes $top]} {
  fail "$top does not link"
}

# Slice copies
set copies {}
if {$block ne ""} {
  set copies [lmap cell [get_cells -hierarchical -filter "ref_name == $block" *] { get_full_name $cell }]
  if {[llength $copies] != $block_count} {
    fail "found [llength $copies] instances of $block, expected $block_count"
  }
}

# Parasitics: the top's nets, then each slice's own nets under its instance
read_spef $top_spef
foreach copy $copies {
  read_spef -path $copy $block_spef
}

# Port budgets count from the mean clock arrival at the top's own registers, as in the top's flow
# and at sign-off, where each slice is a macro. The slices' clocks are held off while the
# constraints are read, so that the mean leaves out the slices' registers.
set block_clock_pins {}
foreach copy $copies {
  lappend block_clock_pins {*}[get_pins -of_objects [get_nets $copy/$block_clock] -filter "direction == input"]
}
if {[llength $block_clock_pins]} {
  set_case_analysis 0 $block_clock_pins
}

# Constraints of the mode, with the tree built
set ::clock_tree_built 1
foreach sdc $sdc_files {
  source $sdc
}
if {[llength $block_clock_pins]} {
  unset_case_analysis $block_clock_pins
}
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The constraints' port loads reach a net's reduced model only when its parasitics are read again.
# They are all on top nets, so the slices' files stand.
read_spef $top_spef

# Whether a driver or an endpoint has anything to time: an input pin or an output port on its net
proc loaded {name} {
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    set object [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $object]
  if {$net eq ""} {
    return 0
  }
  expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}
}

# Names that a report lists, one an indented line
proc listed {text} {
  set names {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s+(\S+)\s*$} $line -> name]} {
      lappend names $name
    }
  }
  return $names
}

# Every driver with a load annotated; an unused output (a full adder's carry, say) has no net in the SPEF.
# The report lists the drivers without parasitics, and counts those that have them in part.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {unannotated drivers\.(.*)Found (\d+) partially} $annotation -> without partial]} {
  fail "unreadable annotation report"
}
set unannotated [lmap name [listed $without] { expr {[loaded $name] ? $name : [continue]} }]
set annotation_file [open $out_dir/annotation.rpt w]
puts $annotation_file "Drivers with a load but no parasitics: [llength $unannotated]"
puts $annotation_file "Partly annotated drivers: $partial"
puts $annotation_file ""
puts $annotation_file [string trim $annotation]
close $annotation_file

# Every register clocked and every endpoint timed, but for unused inputs. With the kit's own
# clock gate models, the registers behind a gate that test_mode holds open would be listed here.
with_output_to_variable gaps { check_setup -verbose -no_clock -unconstrained_endpoints }
set untimed [lmap name [listed $gaps] { expr {[loaded $name] ? $name : [continue]} }]

# Slack in the library's time unit (ps); a side without paths has none
set figures {}
foreach {name side} {setup max hold min} {
  set worst [worst_slack -$side]
  dict set figures $name worst [expr {$worst > 1e20 ? "none" : $worst}]
  dict set figures $name total [total_negative_slack -$side]
}

proc shown {value} {
  if {$value eq "none"} {
    return none
  }
  return [format %.1f $value]
}

set line [list $mode $corner]
dict for {name values} $figures {
  lappend line [shown [dict get $values worst]] [shown [dict get $values total]]
}
set figures_file [open $out_dir/figures.txt w]
puts $figures_file $line
close $figures_file

set report [open $out_dir/timing.rpt w]
puts $report "Flat timing of $top, mode $mode, corner $corner, in ps"
puts $report ""
puts $report [format "%-6s %10s %12s" "" worst total]
dict for {name values} $figures {
  puts $report [format "%-6s %10s %12s" $name [shown [dict get $values worst]] [shown [dict get $values total]]]
}
puts $report ""
if {$block ne ""} {
  puts $report "Copies of $block with their own parasitics: [llength $copies]"
}
puts $report "Drivers with a load but no parasitics: [llength $unannotated], partly annotated: $partial"
puts $report "Unclocked register pins and untimed endpoints with a load: [llength $untimed]"
if {[string trim $gaps] ne ""} {
  puts $report "The timer's list, unused inputs included:"
  puts $report [string trim $gaps]
}
puts $report ""
close $report

# Ten worst paths of each side and path group
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 >> $out_dir/timing.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 >> $out_dir/timing.rpt

# Verdict
puts "$mode $corner: setup [shown [dict get $figures setup worst]], hold [shown [dict get $figures hold worst]] ps"
set faults {}
if {[llength $unannotated] || $partial} {
  lappend faults "[llength $unannotated] drivers without and $partial with partial parasitics"
}
if {[llength $untimed]} {
  lappend faults "[llength $untimed] unclocked or untimed pins"
}
dict for {name values} $figures {
  set worst [dict get $values worst]
  if {$worst ne "none" && $worst < 0} {
    lappend faults "$name slack [shown $worst] ps"
  }
}
if {[llength $faults]} {
  fail [join $faults ", "]
}
puts "flat timing passed"
