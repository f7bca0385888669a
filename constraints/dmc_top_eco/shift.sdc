# Top mode shift on the slot offset ECO's slices, for flat timing: the top's constraints,
# and each slice's two-cycle configuration paths (constraints/dmc_slice_eco/offset.sdc)

source constraints/dmc_top/shift.sdc

for {set slice 0} {$slice < 8} {incr slice} {
  set offset_sources [get_cells "u_slice_$slice/u_cfg_regs.g_slot*.word* u_slice_$slice/u_cfg_regs.g_offset*.word*"]
  set offset_ends [get_cells "u_slice_$slice/u_twiddle_gen.phase_a* u_slice_$slice/u_twiddle_gen.phase_b* u_slice_$slice/u_twiddle_gen.issue_time*"]
  set_multicycle_path -setup 2 -from $offset_sources -to $offset_ends
  set_multicycle_path -hold 1 -from $offset_sources -to $offset_ends
}
