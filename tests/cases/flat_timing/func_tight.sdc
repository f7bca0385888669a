# Slice functional mode at 800 ps, which its longest register paths do not meet

set clk_period 800
source constraints/dmc_slice/clocks.sdc
source constraints/dmc_slice/ports.sdc

# Functional mode holds scan shift off and the clock gates under their enables.
set_case_analysis 0 [get_ports scan_en]
# Functional mode holds the clock gates' test enable off.
set_case_analysis 0 [get_ports test_mode]
