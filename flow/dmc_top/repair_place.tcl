# Setup repair at placement, in the functional mode as for global placement

set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

# Timing repair takes buffers out and builds them anew, so slew and capacitance are repaired once more.
repair_design
unset_case_analysis [get_ports {scan_en test_mode}]
