# Cells of the slice, for synthesis and layout alike

# Barred: the platform's small drives, flops without a scan twin and latches
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* DHLx* DLLx* ICG*

# Synthesis also leaves scan flops to the swap and clock gates to the RTL
SLICE_SYNTH_DONT_USE := $(SLICE_DONT_USE) SDF*
