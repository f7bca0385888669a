# Slice constraints for synthesis and layout; scan_en and test_mode stay free

set clk_period 868
source constraints/dmc_slice/clocks.sdc
source constraints/dmc_slice/ports.sdc
