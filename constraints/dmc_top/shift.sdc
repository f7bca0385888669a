# Top sign-off mode shift, scan shift at 100 MHz on both clocks

set clk_period 10000
set pclk_period 10000
source constraints/dmc_top/clocks.sdc
source constraints/dmc_top/ports.sdc
source constraints/dmc_top/crossings.sdc

# Shift mode loads every scan flop from its chain neighbour.
set_case_analysis 1 [get_ports scan_en]
# Shift mode opens every clock gate and holds the synchronized resets released.
set_case_analysis 1 [get_ports test_mode]
