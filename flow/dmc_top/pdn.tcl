# Top power grid

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# Strips: rails, M5 straps, then the M8 and M9 mesh whose M9 straps are the top's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(M5_STRAP_WIDTH) -spacing $::env(M5_STRAP_SPACING) \
  -pitch $::env(M5_STRAP_PITCH) -offset $::env(M5_STRAP_OFFSET)
add_pdn_stripe -grid core -layer M8 -width $::env(M8_STRAP_WIDTH) -spacing $::env(M8_STRAP_SPACING) \
  -pitch $::env(M8_PAIR_PITCH) -offset $::env(M8_PAIR_OFFSET)
add_pdn_stripe -grid core -layer M9 -width $::env(M9_STRAP_WIDTH) -spacing $::env(M9_STRAP_SPACING) \
  -pitch $::env(M9_STRAP_PITCH) -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The kit's spacing rules above M6 need wider cut pitches than the default via arrays give.
# A stack from M5 to M8 takes its M6 landing from the M8 strap's 1.6 um width, and the kit
# allows M6 no taller than 640 nm (M6.W.2): eight rows of cuts give a 600 nm landing.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Slices: their M5 straps meet every M8 pair that crosses them
define_pdn_grid -macro -cells dmc_slice -name slices -voltage_domains CORE
add_pdn_connect -grid slices -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
