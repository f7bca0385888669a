# Checks of the specification's targets that the sign-off command does not judge

ifndef TOP_WORK
include flow/dmc_top/top.mk
endif

SLVT_SLICE_DEF ?= $(SLICE_RESULTS)/6_final.def
SLVT_TOP_DEF ?= $(TOP_RESULTS)/6_final.def
OUTLINE_DEF ?= $(SLICE_RESULTS)/6_final.def
OUTLINE_NETLIST ?= $(SLICE_RESULTS)/1_2_yosys.v
CHANNELS_DEF ?= $(TOP_RESULTS)/6_final.def
CHANNELS_SLICE_LEF ?= $(SLICE_VIEWS)/dmc_slice.lef
SLICE_REPORT ?= build/signoff_runs/dmc_slice.full/report.json
TOP_REPORT ?= build/signoff_runs/dmc_top.full/report.json
TOP_VIOLATIONS ?= build/signoff_runs/dmc_top.full/drc/violations.txt
# The top's DRC reads each slice's banks, which the kit gives without layout, as drawn metal;
# the slice's own DRC sets the banks aside. These rules stand on the pending list with that
# reason, and their markers must all lie inside a bank.
BANK_MARKER_RULES ?= M4.W.3 M4.S.2
HOLD_NETLIST ?= build/signoff_runs/dmc_top.full/layout/final.v
HOLD_CELLS_MAX ?= 3000
HOLD_CELLS_DIR ?= build/hold_cells

.PHONY: check-slvt check-outline check-channels check-ir-sum check-bank-markers check-hold-cells checks-selftest

# Inputs are not made here: a missing layout or report fails its check.
check-slvt:
	@status=0; \
	python3 flow/checks/check_slvt.py --def $(SLVT_SLICE_DEF) --lef $(SYNTH_LEF_FILES) || status=1; \
	python3 flow/checks/check_slvt.py --def $(SLVT_TOP_DEF) --lef $(TOP_LEFS) || status=1; \
	exit $$status

check-outline:
	@python3 flow/checks/check_outline.py --def $(OUTLINE_DEF) --netlist $(OUTLINE_NETLIST) --lef $(SYNTH_LEF_FILES)

check-channels:
	@python3 flow/checks/check_channels.py --def $(CHANNELS_DEF) --slice-lef $(CHANNELS_SLICE_LEF)

check-ir-sum:
	@python3 flow/checks/check_ir_sum.py $(SLICE_REPORT) $(TOP_REPORT)

check-bank-markers:
	@python3 flow/checks/check_bank_markers.py --violations $(TOP_VIOLATIONS) --top-def $(TOP_RESULTS)/6_final.def \
	  --slice-def $(SLICE_RESULTS)/6_final.def --lef $(ASAP7_DIR)/lef/fakeram_256x128.lef $(SLICE_VIEWS)/dmc_slice.lef \
	  --rules $(BANK_MARKER_RULES)

check-hold-cells:
	@python3 flow/checks/count_hold_cells.py $(HOLD_NETLIST) --max $(HOLD_CELLS_MAX) \
	  --out $(HOLD_CELLS_DIR)/$(notdir $(patsubst %/layout/final.v,%,$(HOLD_NETLIST))).rst

checks-selftest:
	@python3 flow/checks/selftest.py --lef $(SYNTH_LEF_FILES)
