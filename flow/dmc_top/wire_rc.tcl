# Wire values for the top's estimates

source $::env(PLATFORM_DIR)/setRC.tcl

# Per-layer R and C fitted to sign-off's extraction of the release 1.0 top (commit 9c7cbf0), by
# make fit-wire-rc. The platform's values put M6 29% under the extraction, which set the slices'
# trunk some 90 ps early at placement.
source [file join [file dirname [info script]] fitted_rc.tcl]

# The platform gives the supply layers no resistance, which stops the drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Long nets of the top cross the slices, over which only M6 and M7 are free, so signal wires are
# estimated on those layers. The platform's mean of the lower layers sent repair buffers round the slices.
set_wire_rc -signal -layers {M6 M7}
