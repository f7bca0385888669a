# Top sign-off mode func

set clk_period 868
set pclk_period 10000
source constraints/dmc_top/clocks.sdc
source constraints/dmc_top/ports.sdc
source constraints/dmc_top/crossings.sdc

# Functional mode holds scan shift off and the clock gates under their enables.
set_case_analysis 0 [get_ports scan_en]
# Functional mode holds the clock gates' test enable off and the resets live.
set_case_analysis 0 [get_ports test_mode]
