# Second setup repair, on the legal placement and by sizing alone. Legalizing moved the cells that
# the first repair had put over the slices, up to 100 um; sizing adds no cells that would move again.

source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_timing -setup -sequence size,swap,vt_swap
detailed_placement
unset_case_analysis [get_ports {scan_en test_mode}]
