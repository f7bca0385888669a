# Top constraints for synthesis and layout; scan_en and test_mode stay free

set clk_period 868
set pclk_period 10000
source constraints/dmc_top/clocks.sdc
source constraints/dmc_top/ports.sdc
source constraints/dmc_top/crossings.sdc

# In the sign-off modes scan_en and test_mode are either constant (func) or timed at
# the 100 MHz shift clock (shift). Layout times them against the core clock only for
# hold, so that shift paths get hold repair without setup repair chasing a 868 ps tree.
set_false_path -setup -from [get_ports {scan_en test_mode}]

# The flow's extraction reads the long M6 and M7 nets over the slices with less
# resistance than sign-off does, whose slews came out up to 20% higher, so the
# layout repairs slew against a limit below the cells' 320 ps.
set_max_transition 260 [current_design]
