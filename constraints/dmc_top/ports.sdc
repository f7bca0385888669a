# Top port budgets, in ps

source /opt/signoff/sdc.tcl

# Outside world
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set outside_clk [at_mean_arrival clk]
set outside_pclk [at_mean_arrival pclk]

# Cube memory, north edge
set cube_inputs [get_ports {cm_req_ready cm_rsp_valid cm_rsp_data[*]}]
set cube_outputs [get_ports {cm_req_valid cm_req_addr[*]}]
set_input_delay {*}$outside_clk -max 565 $cube_inputs
set_input_delay {*}$outside_clk -min 0 $cube_inputs
set_output_delay {*}$outside_clk -max 565 $cube_outputs
set_output_delay {*}$outside_clk -min 0 $cube_outputs

# Angle FFT, south edge
set_input_delay {*}$outside_clk -max 390 [get_ports afft_ready]
set_input_delay {*}$outside_clk -min 0 [get_ports afft_ready]
set_output_delay {*}$outside_clk -max 390 [get_ports {afft_valid afft_last afft_data[*]}]
set_output_delay {*}$outside_clk -min 0 [get_ports {afft_valid afft_last afft_data[*]}]

# Velocity records, west edge
set_input_delay {*}$outside_clk -max 350 [get_ports vel_ready]
set_input_delay {*}$outside_clk -min 0 [get_ports vel_ready]
set_output_delay {*}$outside_clk -max 350 [get_ports {vel_valid vel_data[*]}]
set_output_delay {*}$outside_clk -min 0 [get_ports {vel_valid vel_data[*]}]

# APB on pclk, west edge
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$outside_pclk -max 4000 $apb_inputs
set_input_delay {*}$outside_pclk -min 0 $apb_inputs
set_output_delay {*}$outside_pclk -max 4000 $apb_outputs
set_output_delay {*}$outside_pclk -min 0 $apb_outputs

# Test pins: chains 0 to 83 run on clk (ten from each slice, then the top's four) and 84 to 88 on pclk
# Chains only shift at 100 MHz, and in func mode the chain ends carry no data,
# so every scan pin gets a tenth of its clock's period outside the top.
set clk_scan_in {}
set clk_scan_out {}
for {set bit 0} {$bit < 84} {incr bit} {
  lappend clk_scan_in "scan_in\[$bit\]"
  lappend clk_scan_out "scan_out\[$bit\]"
}
set clk_test_budget [expr {0.1 * $clk_period}]
set_input_delay {*}$outside_clk -max $clk_test_budget [get_ports $clk_scan_in]
set_input_delay {*}$outside_clk -min 0 [get_ports $clk_scan_in]
set_output_delay {*}$outside_clk -max $clk_test_budget [get_ports $clk_scan_out]
set_output_delay {*}$outside_clk -min 0 [get_ports $clk_scan_out]

set pclk_scan_in [get_ports {scan_in[84] scan_in[85] scan_in[86] scan_in[87] scan_in[88]}]
set pclk_scan_out [get_ports {scan_out[84] scan_out[85] scan_out[86] scan_out[87] scan_out[88]}]
set pclk_test_budget [expr {0.1 * $pclk_period}]
set_input_delay {*}$outside_pclk -max $pclk_test_budget $pclk_scan_in
set_input_delay {*}$outside_pclk -min 0 $pclk_scan_in
set_output_delay {*}$outside_pclk -max $pclk_test_budget $pclk_scan_out
set_output_delay {*}$outside_pclk -min 0 $pclk_scan_out

# scan_en and test_mode stand still while the core clock runs and switch only around
# shift, so they get a tenth of the period outside and the rest for their buffer trees.
set static_ports [get_ports {scan_en test_mode}]
set static_budget [expr {0.1 * $clk_period}]
set_input_delay {*}$outside_clk -max $static_budget $static_ports
set_input_delay {*}$outside_clk -min 0 $static_ports
