# Clock arrival at the routed top's registers and at the slices' registers, one corner a session

proc fail {message} {
  puts stderr "clock_arrivals: $message"
  exit 1
}

foreach name {CLOCK_ODB CLOCK_LIBS CLOCK_SLICE_VIEW CLOCK_SPEF CLOCK_SDC CLOCK_CORNER CLOCK_OUT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
foreach path [concat $::env(CLOCK_ODB) $::env(CLOCK_LIBS) $::env(CLOCK_SLICE_VIEW) $::env(CLOCK_SPEF) $::env(CLOCK_SDC)] {
  if {![file readable $path]} {
    fail "missing input $path"
  }
}
set corner $::env(CLOCK_CORNER)
set view_file $::env(CLOCK_SLICE_VIEW)

# Slice insertion at the middle of the view's slew index, as the trunk was balanced on
set view [open $view_file]
set text [read $view]
close $view
foreach kind {min_clock_tree_path max_clock_tree_path} {
  if {![regexp -indices "timing_type\\s*:\\s*$kind\\s*;" $text found]} {
    fail "no $kind in $view_file"
  }
  if {![regexp -start [lindex $found 1] {values\s*\(\s*"([^"]*)"} $text all row]} {
    fail "no $kind table in $view_file"
  }
  set values [split $row ,]
  set insertion($kind) [string trim [lindex $values [expr {[llength $values] / 2}]]]
  if {![string is double -strict $insertion($kind)]} {
    fail "unreadable $kind value '$insertion($kind)' in $view_file"
  }
}
set insertion(midway) [expr {($insertion(min_clock_tree_path) + $insertion(max_clock_tree_path)) / 2}]

foreach lib [concat $::env(CLOCK_LIBS) $view_file] {
  read_liberty $lib
}
read_db $::env(CLOCK_ODB)
read_spef $::env(CLOCK_SPEF)
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# Latency of the rising edge at a clock pin, midway between its earliest and latest arrival,
# as mean_clock_arrival takes it. report_arrival bypasses with_output_to_variable in this
# timer, so its text goes through a scratch file.
proc pin_arrival {pin clock} {
  set scratch $::env(CLOCK_OUT)/arrival.txt
  sta::redirect_file_begin $scratch
  report_arrival -digits 6 $pin
  sta::redirect_file_end
  set file [open $scratch]
  set text [read $file]
  close $file
  set clock_object [get_clocks $clock]
  set times {}
  foreach {all edge early late} [regexp -all -inline "\\($clock (\[\\^v\])\\) r (\\S+):(\\S+)" $text] {
    set edge_time [sta::time_sta_ui [lindex [$clock_object waveform] [expr {$edge eq "v"}]]]
    foreach time [list $early $late] {
      if {[string is double -strict $time]} {
        lappend times [expr {$time - $edge_time}]
      }
    }
  }
  if {![llength $times]} {
    fail "no rising $clock arrival at [get_full_name $pin]"
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set out [open $::env(CLOCK_OUT)/summary.txt w]
set figures [open $::env(CLOCK_OUT)/figures.txt w]
puts $out "Corner $corner"
puts $out "  layout $::env(CLOCK_ODB)"
puts $out "  parasitics $::env(CLOCK_SPEF)"
puts $out "  slice view $view_file"

# The top's registers of each clock, the slices aside
foreach clock {clk pclk} {
  set flops {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {![get_property [$pin instance] is_macro]} {
      lappend flops [pin_arrival $pin $clock]
    }
  }
  if {![llength $flops]} {
    fail "no $clock flops at the top"
  }
  set gates {}
  foreach cell [get_cells -filter "ref_name =~ ICG*"] {
    set pin [get_pins -of_objects $cell -filter "name == CLK"]
    if {$clock in [lmap found [get_property $pin clocks] {get_name $found}]} {
      lappend gates [pin_arrival $pin $clock]
    }
  }
  set signoff_mean [mean_clock_arrival $clock]

  puts $out ""
  puts $out [format "%-34s %6s %8s %8s %8s" "$clock at the top's registers, ps" count mean min max]
  foreach label {flops "clock gates" "flops and clock gates"} values [list $flops $gates [concat $flops $gates]] {
    if {[llength $values]} {
      puts $out [format "  %-32s %6d %8.1f %8.1f %8.1f" $label [llength $values] [mean $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    } else {
      puts $out [format "  %-32s %6d %8s %8s %8s" $label 0 - - -]
    }
  }
  set difference [expr {round(([mean $flops] - $signoff_mean) * 1e4) / 1e4}]
  puts $out [format "  %-32s %6s %8.1f  (flops' mean less it %.4f ps)" "sign-off mean_clock_arrival" "" $signoff_mean $difference]
  set flops_mean($clock) [mean $flops]
  puts $figures [format "top_%s_flops_mean %.4f" $clock $flops_mean($clock)]
  puts $figures [format "top_%s_signoff_mean %.4f" $clock $signoff_mean]
}

# Trunk to the slices' clock pins
set slice_pins [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [get_pins u_slice_*/clk]]
if {![llength $slice_pins]} {
  fail "no u_slice_*/clk pins"
}
set trunk {}
puts $out ""
puts $out [format "%-34s %8s %8s" "clk at the slices' clk pins, ps" arrival slew]
foreach pin $slice_pins {
  set slice [get_name [$pin instance]]
  set arrival [pin_arrival $pin clk]
  dict set trunk $slice $arrival
  puts $out [format "  %-32s %8.1f %8.1f" $slice $arrival [get_property $pin slew_max]]
}
set ordered [lsort -real -stride 2 -index 1 $trunk]
set earliest [lrange $ordered 0 1]
set latest [lrange $ordered end-1 end]
set skew [expr {[lindex $latest 1] - [lindex $earliest 1]}]
puts $out [format "  %-32s %8.1f" mean [mean [dict values $trunk]]]
puts $out [format "  %-32s %8.1f" "skew (latest less earliest)" $skew]
puts $figures [format "trunk_mean %.4f" [mean [dict values $trunk]]]
puts $figures [format "trunk_skew %.4f" $skew]

# The slices' registers: trunk plus the view's midway insertion
puts $out ""
puts $out [format "Slice insertion from the view at its middle slew index: min path %.1f ps, max path %.1f ps, midway %.1f ps" \
  $insertion(min_clock_tree_path) $insertion(max_clock_tree_path) $insertion(midway)]
puts $out [format "%-34s %8s %8s %14s" "clk at the slices' registers, ps" trunk arrival "less top mean"]
foreach label {earliest latest} pair [list $earliest $latest] {
  lassign $pair slice time
  set arrival [expr {$time + $insertion(midway)}]
  puts $out [format "  %-32s %8.1f %8.1f %14.1f" "$label ($slice)" $time $arrival [expr {$arrival - $flops_mean(clk)}]]
  puts $figures [format "slice_%s_registers %.4f" $label $arrival]
}
close $out
close $figures
file delete $::env(CLOCK_OUT)/arrival.txt
