# Placed timing of the slice at the slow corner

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

puts [format "setup wns slow %.1f ps" [worst_slack -max -corner slow]]
puts [format "setup tns slow %.1f ps" [total_negative_slack -max -corner slow]]
puts [format "hold wns fast %.1f ps" [worst_slack -min -corner fast]]
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -corner slow
