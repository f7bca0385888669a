include = "signoff/dmc_top.limits.toml"
design = "designs/dmc_top.json"

[files]
synth = "build/flow_top/synth/dmc_top.v"
def = "build/flow_top/dmc_top_final.def"
gds = "build/flow_top/dmc_top_final.gds"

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
