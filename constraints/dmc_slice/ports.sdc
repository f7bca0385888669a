# Slice port budgets, in ps

source /opt/signoff/sdc.tcl

set input_ports [get_ports {rst_n in_valid in_first in_cell[*] in_data[*] out_ready rec_ready cfg_valid cfg_addr[*] cfg_data[*] scan_in[*]}]
set static_ports [get_ports {scan_en test_mode}]
set output_ports [get_ports {in_credit out_valid out_last out_data[*] rec_valid rec_data[*] scan_out[*]}]

# Outside world
# The top's first buffer stands up to 30 um from an output pin, so the pin drives 7 fF of
# wire in the median and 18 fF at most, besides that buffer's input.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 12 $output_ports

# Budgets. Inputs get half the period outside. Outputs get three quarters (651 ps) outside:
# flat timing of the routed top showed the north row's records and outputs, which cross the
# south row on some 200 um of M7 before the top's gather logic, short by up to 31 ps, while
# the slice had 140 to 190 ps to spare on every output (an unsized flop, inverter and port
# buffer). No output of the slice depends on an input within the cycle.
set input_budget [expr {0.5 * $clk_period}]
set output_budget [expr {0.75 * $clk_period}]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $input_budget $input_ports
set_input_delay {*}$outside -min 0 $input_ports
set_output_delay {*}$outside -max $output_budget $output_ports
set_output_delay {*}$outside -min 0 $output_ports

# scan_en and test_mode stand still while the core clock runs and switch only around
# shift, so they get a tenth of the period outside and the rest for their buffer trees.
set static_budget [expr {0.1 * $clk_period}]
set_input_delay {*}$outside -max $static_budget $static_ports
set_input_delay {*}$outside -min 0 $static_ports
