# Top constraints for synthesis and layout; scan_en and test_mode stay free

set clk_period 868
set pclk_period 10000
source constraints/dmc_top/clocks.sdc
source constraints/dmc_top/ports.sdc
source constraints/dmc_top/crossings.sdc
