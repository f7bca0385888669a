include = ["signoff/dmc_top.limits.toml", "signoff/dmc_top.sources.toml"]
design = "designs/dmc_top_eco.json"

# The closed top on the slot offset ECO's slice (doc/slot_offset.rst): the top's RTL
# and netlist are unchanged, its layout is repaired on the ECO slice's views
[files]
synth = "build/flow_top/synth/dmc_top.v"
def = "build/flow_top/results/asap7/dmc_top/eco/6_final.def"
gds = "build/flow_top/results/asap7/dmc_top/eco/6_final.gds"

# The hardened slice, placed eight times; its views are written by the slice
# flow one corner a session, from constraints without a driving cell.
# The top is the closed top's routed database, repaired on the ECO slice's views: its ports,
# pins, pin order, outline and placement (the slices' places among them) stand, and its logic
# differs only by the repair's sizes and buffers.
[frozen]
start = "build/flow_top/results/asap7/dmc_top/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "logic"]
reason = "the top's RTL does not change; the slot offset ECO only repairs its timing on the ECO slice's views"

# The ECO's own targets: no cell of the closed top moves, and the repair adds at most 5% of the
# closed top's 37,693 placed cells.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 1884

[[macro]]
name = "dmc_slice"
lef = "build/flow_top/slice_eco/dmc_slice.lef"
gds = "build/flow_slice/results/asap7/dmc_slice/eco/6_final.gds"
report = "build/signoff_runs/dmc_slice_eco.full/report.json"
lib = { slow = "build/flow_top/slice_eco/dmc_slice_slow.lib", typical = "build/flow_top/slice_eco/dmc_slice_typical.lib", fast = "build/flow_top/slice_eco/dmc_slice_fast.lib" }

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

# Crossings between pclk and clk (doc/interface.rst, Clocks and resets)
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.req", "u_cfg_cdc.ack", "u_cfg_bcast.replay_req", "u_req_seq.run_active"]
reason = "request and acknowledge of the four-phase configuration handshake, and the replay and run levels, each through a dmc_sync chain"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.held_word", "u_apb_regs.cube_base", "u_apb_regs.range_first", "u_apb_regs.range_last", "u_apb_regs.doppler_first", "u_apb_regs.doppler_last"]
to = ["u_cfg_cdc.word", "u_cfg_cdc.geometry"]
reason = "held at the pclk end while req is high (the word) or while BUSY is set (the geometry), and taken in clk on the first synchronized req"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_clk.u_sync.stage", "u_core_reset_pclk.u_sync.stage"]
modes = ["func"]
reason = "the raw core reset enters only a synchronizer chain in each domain, behind which every register is reset synchronously"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_clk.u_sync.stage", "u_apb_reset_pclk.u_sync.stage"]
modes = ["func"]
reason = "the raw APB reset enters only a synchronizer chain in each domain, behind which every register is reset synchronously"

# In shift mode scan_en is free, so the raw resets reach the first synchronizer stage through
# the scan flops' capture input as well; test_mode holds every synchronized reset released there.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_clk.u_sync.stage", "u_core_reset_pclk.u_sync.stage"]
modes = ["shift"]
reason = "in shift mode the raw core reset reaches only the first stage of each synchronizer chain, through the scan flop's capture input, and test_mode holds the chain's output released; the tester keeps rst_n released through shift and capture"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_clk.u_sync.stage", "u_apb_reset_pclk.u_sync.stage"]
modes = ["shift"]
reason = "in shift mode the raw APB reset reaches only the first stage of each synchronizer chain, through the scan flop's capture input, and test_mode holds the chain's output released; the tester keeps presetn released through shift and capture"

# APB writes are whole words at aligned addresses, and no register is wider than 25 bits.
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "APB accesses are word aligned, and the widest register field ends at bit 24 (doc/interface.rst, Registers)"
