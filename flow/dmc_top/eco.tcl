# Last repair of the routed top on extracted parasitics: fillers out, the repair,
# which routes each change, and fillers back

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

remove_fillers

# Nets that cross a slice run some 200 um on M7 with no room for a repeater, and
# sign-off reads their resistance, and so their slew, about twice as high as this
# extraction does. The nets whose slew passes ECO_WIDE_SLEW on sign-off's own
# parasitics of this layout (ECO_SPEF) are routed again under a wide rule. The router
# keeps the least width on M4 to M7 and writes such wires as taper, so what the step
# gives is the new route: without it, 45 pins of the layout of this flow's first run
# were over the 320 ps slew limit at SS.
read_spef $::env(ECO_SPEF)
set_max_transition $::env(ECO_WIDE_SLEW) [current_design]
with_output_to_variable slews {report_check_types -max_slew -violators}
set wide_nets {}
foreach line [split $slews "\n"] {
  if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line all pin_name]} {
    lappend wide_nets [get_full_name [get_nets -of_objects [get_pins $pin_name]]]
  }
}
set wide_nets [lsort -unique $wide_nets]
# Three times the width: the kit forbids an even multiple of a layer's minimum (M6.W.3, M7.W.3).
create_ndr -name wide_signal -width {M6:M7 *3} -spacing {M6:M7 *2}
global_route -start_incremental
foreach name $wide_nets {
  set net [[ord::get_db_block] findNet $name]
  assign_ndr -ndr wide_signal -net $name
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental
detailed_route -droute_end_iter 64
puts "eco: [llength $wide_nets] nets over $::env(ECO_WIDE_SLEW) ps routed again on wide wires"
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

source $::env(ROUTED_REPAIR_TCL)
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract_parasitics -ext_model_file $::env(RCX_RULES)
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
