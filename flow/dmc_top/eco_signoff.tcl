# Second routed repair, timed on sign-off's own parasitics of the routed top (ECO_SPEF_SLOW and
# ECO_SPEF_FAST). The router's extraction reads the cube-memory inputs' hold at the fast corner
# some 6 ps better than sign-off does, and their window between setup and hold is narrow.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Hold cells in SLVT only: their delay grows least from the fast to the slow corner
# (1.6 times for BUFx2, against 1.9 in RVT), so each ps of hold costs least setup.
set_dont_use [get_lib_cells {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_L}]

read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)

# The port budgets count from the register nearest the mean clock arrival, which the constraints
# pick when they are read: again on sign-off's parasitics, or the cube-memory inputs' hold is read
# against another register than sign-off's (1 ps short at eleven inputs that this repair passed).
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
puts "eco_signoff: before"
report_worst_slack -max
report_worst_slack -min
report_tns

set block [ord::get_db_block]
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

remove_fillers
set before [cell_places]
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SIGNOFF_SETUP_MARGIN) -sequence sizeup,swap,vt_swap -skip_last_gasp

# Slew on sign-off's parasitics: a few long nets end over the limit after the first repair, and
# repair_design, which times them on estimates, leaves them. Their buffers become BUFx12f. The
# margin is wide because the nets of a resized cell are routed again, on another track.
if {$::env(ECO_SIGNOFF_CLOSED)} {
  set slew_limit [expr {320.0 * (1 - $::env(ECO_SIGNOFF_SLEW_MARGIN) / 100.0)}]
  set strengthened 0
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input" || [get_property $pin slew_max] <= $slew_limit} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set cell [get_cells -of_objects $driver]
    if {[regexp {^BUFx[0-9]+f?_ASAP7_75t_(\w+)$} [get_property $cell ref_name] all flavour]
        && [get_property $cell ref_name] ne "BUFx12f_ASAP7_75t_$flavour"} {
      replace_cell $cell BUFx12f_ASAP7_75t_$flavour
      incr strengthened
    }
  }
  puts "eco_signoff: $strengthened buffers in front of slews over $slew_limit ps made BUFx12f"

  # Nets still over the limit itself are routed again under the first repair's wide rule, whose
  # spacing the global route keeps. A net of a BUFx12f across u_slice_7 read 431 ps at sign-off.
  set rerouted {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] eq "input" && [get_property $pin slew_max] > 320.0} {
      lappend rerouted [get_full_name [get_nets -of_objects $pin]]
    }
  }
  if {[$block findNonDefaultRule wide_signal] eq "NULL"} {
    create_ndr -name wide_signal -width {M6:M7 *3} -spacing {M6:M7 *2}
  }
  foreach name [lsort -unique $rerouted] {
    set net [$block findNet $name]
    if {[$net getSigType] eq "CLOCK"} {
      continue
    }
    assign_ndr -ndr wide_signal -net $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco_signoff: [llength [lsort -unique $rerouted]] nets over 320 ps routed again under the wide rule"
}

# Hold cells that sign-off's parasitics show in excess come out. The repairs before routing time hold
# on estimates that read the clock tree and the slices' pins later than extraction does, and padded paths
# that sign-off finds 40 to 130 ps over hold. From the last cell of each chain of hold cells, cells are
# taken out towards its head while twice their delay at the fast corner stays within the hold slack
# through the chain's end less the margin; a buffer's delay at the slow corner is at most 1.9 times that
# at the fast one. Two chains on one path can each spend its slack, so the ends that this leaves short
# are padded again below.
proc is_hold_cell {cell} {
  expr {$cell ne "" && [string match hold* [get_full_name $cell]] && [string match BUF* [get_property $cell ref_name]]}
}

proc excess_hold_cells {end margin} {
  set output [get_pins -of_objects $end -filter "direction == output"]
  set slack [get_property $output slack_min]
  # A chain whose hold these constraints do not time keeps its cells: sign-off may time it in another
  # mode, as shift times scan_en into the pclk registers, which layout leaves to the crossing rules.
  if {![string is double -strict $slack] || $slack > 1e6} {
    return {}
  }
  set budget [expr {$slack - $margin}]
  set excess {}
  set cell $end
  while {$budget > 0} {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set delay [expr {[get_property $output arrival_min_rise] - [get_property $input arrival_min_rise]}]
    if {2 * $delay > $budget} {
      break
    }
    set budget [expr {$budget - 2 * $delay}]
    lappend excess [get_full_name $cell]
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set cell [get_cells -of_objects $driver]
    if {![is_hold_cell $cell] || [llength [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"]] != 1} {
      break
    }
  }
  return $excess
}

# Whether a cell's input comes from scan_en or test_mode through buffers alone. Shift times
# scan_en against pclk, which layout's constraints do not, so hold cells there stay.
proc from_scan_port {cell} {
  set iterm [[[ord::get_db_block] findInst [get_full_name $cell]] findITerm A]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return 0
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in {scan_en test_mode}} {
        return 1
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set iterm [[$driver getInst] findITerm A]
  }
  return 0
}

set excess {}
set scan_chains 0
if {$::env(ECO_SIGNOFF_CLOSED)} {
  foreach cell [get_cells hold*] {
    if {![is_hold_cell $cell]} {
      continue
    }
    set loads [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]] -filter "direction == input"]
    if {[llength [lsearch -all -inline -not [lmap load $loads {is_hold_cell [get_cells -of_objects $load]}] 0]] > 0} {
      continue
    }
    if {[from_scan_port $cell]} {
      incr scan_chains
      continue
    }
    lappend excess {*}[excess_hold_cells $cell $::env(ECO_SIGNOFF_RECOVER_MARGIN)]
  }
}
set recovered_nets {}
foreach name $excess {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend recovered_nets [$net getName]
    }
  }
}
if {[llength $excess] > 0} {
  remove_buffers {*}[get_cells $excess]
}
set recovered_count 0
foreach name [lsort -unique $recovered_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr recovered_count
  }
}
puts "eco_signoff: [llength $excess] hold cells in excess taken out, $recovered_count of their nets still wired cleared"
puts "eco_signoff: $scan_chains chains of hold cells fed from scan_en or test_mode kept"

# Ends still short of hold lose the hold buffers in front of them (through other buffers), and the repair lays the chain
# again in SLVT. At the cube-memory inputs, five RVT buffers give 56 ps at the fast corner and
# 120 at the slow one. The SLVT chain that replaces them gives the same hold for some 12 ps less setup.
proc hold_chain {pin_name} {
  set chain {}
  set block [ord::get_db_block]
  lassign [split $pin_name /] inst_name term_name
  set iterm [[$block findInst $inst_name] findITerm $term_name]
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    # A buffer that drives other loads serves their hold too, so the chain ends at it.
    set loads 0
    foreach sink [$net getITerms] {
      if {[$sink isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 1} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    if {[string match hold* [$inst getName]]} {
      lappend chain [$inst getName]
    }
    set iterm [$inst findITerm A]
  }
  return $chain
}

set rebuilt {}
set short_ends 0
foreach pin [all_registers -data_pins] {
  if {[get_property $pin slack_min] >= $::env(ECO_SIGNOFF_HOLD_MARGIN)} {
    continue
  }
  incr short_ends
  lappend rebuilt {*}[hold_chain [get_full_name $pin]]
}
set rebuilt [lsort -unique $rebuilt]
puts "eco_signoff: $short_ends ends short of hold, [llength $rebuilt] hold buffers in front of them taken out"
if {[llength $rebuilt] > 0} {
  remove_buffers {*}[get_cells $rebuilt]
}
# The hold cells keep some setup in hand: a hold buffer behind cm_req_ready, which feeds a whole
# register, took the request's valid flop to -0.8 ps at sign-off with none kept.
repair_timing -hold -hold_margin $::env(ECO_SIGNOFF_HOLD_MARGIN) -setup_margin $::env(ECO_SIGNOFF_SETUP_GUARD)
detailed_placement
check_placement -verbose

# Wires of every net at a new, moved or resized cell are routed again
set after [cell_places]
set touched {}
dict for {name place} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $place} {
    continue
  }
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco_signoff: [expr {[dict size $after] - [dict size $before]}] cells added, [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -droute_end_iter 64

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

puts "eco_signoff: after, changed nets on estimates, the rest on sign-off's parasitics"
report_worst_slack -max
report_worst_slack -min

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
