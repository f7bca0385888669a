# Timing-driven placement works in the functional mode. The flow's constraints leave scan_en and
# test_mode free for hold repair after the tree; at placement that would pull every scan enable into one cycle.
set_case_analysis 0 [get_ports {scan_en test_mode}]
