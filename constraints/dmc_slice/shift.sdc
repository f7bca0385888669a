# Slice sign-off mode shift, scan shift at 100 MHz

set clk_period 10000
source constraints/dmc_slice/clocks.sdc
source constraints/dmc_slice/ports.sdc

# scan_en is left free: it switches between shift and capture at the 100 MHz test clock,
# so its buffer tree to every scan flop and clock gate is timed here, setup and hold, from its
# input budget of a tenth of the period; the chains (scan_en at 1) and the capture paths
# (scan_en at 0) are both timed at the shift clock.
# Shift mode opens every clock gate through its test enable.
set_case_analysis 1 [get_ports test_mode]
