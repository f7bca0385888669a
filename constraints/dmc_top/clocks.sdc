# Clocks of the top, in ps

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 26 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 26 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The banks inside the slices have a typical view only, so their own delays get twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells -quiet */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells -quiet */fakeram_256x128]
