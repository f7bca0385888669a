# Slice sign-off mode shift, scan shift at 100 MHz

set clk_period 10000
source constraints/dmc_slice/clocks.sdc
source constraints/dmc_slice/ports.sdc

# Shift mode loads every scan flop from its chain neighbour.
set_case_analysis 1 [get_ports scan_en]
# Shift mode opens every clock gate through its test enable.
set_case_analysis 1 [get_ports test_mode]
