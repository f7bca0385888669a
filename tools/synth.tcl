# Synthesis of one level with gatesyn, driven by tools.mk

proc setting {name} { string trim $::env($name) }

set out_dir [setting SYNTH_OUT_DIR]
file mkdir $out_dir

set_thread_count [setting SYNTH_THREADS]

# Libraries, macros last
read_liberty -dont_use [setting SYNTH_DONT_USE] {*}[setting SYNTH_LIBS]
read_lef -tech [setting SYNTH_TECH_LEF]
read_lef -library {*}[setting SYNTH_LEFS]

# Netlist form
set_tie_cells -per_port -high [setting SYNTH_TIE_HIGH] -low [setting SYNTH_TIE_LOW]
set_design_rules -same_polarity -keep_tap_names
set_register_policy keep
set_keep_registers
set_layout_estimate -figures [list leak_price [setting SYNTH_LEAK_PRICE]]

# Design
read_rtl -top [setting SYNTH_TOP] -ignore_assertions {*}[setting SYNTH_FILES]
read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

synthesize -effort high -stages $out_dir/stages

# Results
write_netlist $out_dir/[setting SYNTH_TOP].v
report_cell_usage > $out_dir/cell_usage.rpt
report_design_area > $out_dir/area.rpt
report_results > $out_dir/results.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
