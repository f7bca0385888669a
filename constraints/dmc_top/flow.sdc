# Top constraints for synthesis and layout; scan_en and test_mode stay free

set clk_period 868
set pclk_period 10000
source constraints/dmc_top/clocks.sdc
source constraints/dmc_top/ports.sdc
source constraints/dmc_top/crossings.sdc

# Sign-off holds scan_en and test_mode at 0 in func; in shift it holds test_mode at 1 and times
# scan_en free at the 100 MHz shift clock. Layout times both against the core clock for hold
# only, so that shift paths get hold repair without setup repair chasing a 868 ps tree.
set_false_path -setup -from [get_ports {scan_en test_mode}]

# The flow's extraction reads the long M6 and M7 nets over the slices with less
# resistance than sign-off does, whose slews came out up to 20% higher, so the
# layout repairs slew against a limit below the cells' 320 ps.
set_max_transition 260 [current_design]
