# Top sign-off mode shift, scan shift at 100 MHz on both clocks

set clk_period 10000
set pclk_period 10000
source constraints/dmc_top/clocks.sdc
source constraints/dmc_top/ports.sdc
source constraints/dmc_top/crossings.sdc

# scan_en is left free: it switches between shift and capture at the 100 MHz test clock,
# so its buffer tree to every scan flop and clock gate is timed here, setup and hold, from its
# input budget of a tenth of the period; the chains (scan_en at 1) and the capture paths
# (scan_en at 0) are both timed at the shift clock.
# The tester drives scan_en against each shift clock, so the pclk chains see it against pclk
# with the same budget.
set_input_delay {*}$outside_pclk -max $static_budget -add_delay [get_ports scan_en]
set_input_delay {*}$outside_pclk -min 0 -add_delay [get_ports scan_en]
# Each copy also reaches the other clock's registers, where the crossings' bound of one shift
# period holds it.
# Shift mode opens every clock gate and holds the synchronized resets released.
set_case_analysis 1 [get_ports test_mode]
