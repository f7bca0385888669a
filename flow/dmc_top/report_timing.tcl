# Placed timing of the top; setup is worst at the slow corner and hold at the fast one

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# Flow constraints as written, with scan_en and test_mode free
puts "flow view"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -scenes slow -group_path_count 3 -endpoint_path_count 1 -format end -digits 1

# Functional mode, as sign-off times it
puts "functional view"
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1
report_checks -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 1 -slack_max 0 \
  -format end -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
