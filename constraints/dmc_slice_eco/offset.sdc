# Slot offset ECO: the configuration words reach the slot phase registers in two cycles.
# Every write to a word starts the pair walk again one cycle after the word changes, and the
# walk drops the phases that it takes in that cycle, so a phase that the walk uses is taken two
# or more cycles after the last write. The generator's firing time is taken only while a cell is
# in flight, and no configuration write reaches a slice then. Both rules are assertions
# (tb/dmc_eco_checks.sv in the patched copy), bound into every run of the slice and top
# benches by make eco-multicycle-check, and seen to fail on early reads by make
# eco-checks-selftest.
set offset_sources [get_cells {u_cfg_regs.g_slot*.word* u_cfg_regs.g_offset*.word*}]
set offset_ends [get_cells {u_twiddle_gen.phase_a* u_twiddle_gen.phase_b* u_twiddle_gen.issue_time*}]
set_multicycle_path -setup 2 -from $offset_sources -to $offset_ends
set_multicycle_path -hold 1 -from $offset_sources -to $offset_ends
