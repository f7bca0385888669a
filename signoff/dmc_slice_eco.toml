include = ["signoff/dmc_slice.limits.toml", "signoff/dmc_slice.sources.toml", "signoff/dmc_slice_eco.frozen.toml"]
design = "designs/dmc_slice_eco.json"

# The slot offset ECO on the closed slice (doc/slot_offset.rst): the patched RTL's
# netlist for equivalence, and the layout of the ECO stage (flow/eco)
[files]
synth = "build/eco/slice_synth/dmc_slice.v"
def = "build/flow_slice/results/asap7/dmc_slice/eco/6_final.def"
gds = "build/flow_slice/results/asap7/dmc_slice/eco/6_final.gds"

# Slice port budgets are the project's own (constraints/dmc_slice/ports.sdc): half
# the period outside each data input, three quarters outside each output. The test pins are static in func and run at 100 MHz in
# shift, so they get a tenth of the core period.
[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.0868]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 0.0868]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
input_ns = [0.0, 0.434]
output_ns = [0.0, 0.651]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 12.0

# The ECO's own targets: no cell of the closed slice moves, and the ECO adds at most 5% of the
# closed slice's 67,098 placed cells (fill and taps aside), so that it stays a local change.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 3354

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc = ["constraints/dmc_slice_eco/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dmc_slice_eco/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after the floorplan; the RTL has the ports only"
