include = "signoff/dmc_top.limits.toml"
design = "designs/dmc_top.json"

[files]
synth = "build/flow_top/synth/dmc_top.v"
def = "build/flow_top/dmc_top_final.def"
gds = "build/flow_top/dmc_top_final.gds"

# The hardened slice, placed eight times; its views are written by the slice
# flow one corner a session, from constraints without a driving cell.
[[macro]]
name = "dmc_slice"
lef = "build/flow_top/slice/dmc_slice.lef"
lib = { slow = "build/flow_top/slice/dmc_slice_slow.lib", typical = "build/flow_top/slice/dmc_slice_typical.lib", fast = "build/flow_top/slice/dmc_slice_fast.lib" }

# Test pins are the project's own: scan_en and test_mode are static in func
# and switch only around shift, and the chains shift at 100 MHz.
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.0868]
output_ns = [0.0, 0.0868]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 0.0868]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Clocks and resets come from the chip's own buffers.
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "pclk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "presetn"
driver = "BUFx2_ASAP7_75t_R"

# In shift mode only the chains move; the functional budgets of the locked
# limits stay in the constraints, so every port keeps at least a tenth of the
# core period outside.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.0868]
output_ns = [0.0, 0.0868]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc = ["constraints/dmc_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dmc_top/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after the floorplan; the RTL has the ports only"
