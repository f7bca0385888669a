# Scan shift simulation through every chain of the netlists from layout

FLOW_HOME ?= /opt/orfs/flow
SLICE_RESULTS ?= build/flow_slice/results/asap7/dmc_slice/base
TOP_RESULTS ?= build/flow_top/results/asap7/dmc_top/base

SCAN_WORK ?= build/scan_shift
SCAN_THREADS ?= 4
SCAN_SIM ?= tools/scan_sim.sh

# The placed netlist is the reference order: the stitch runs during placement, and
# nothing after it may change a chain. It must be newer than the placement database.
SCAN_SLICE_NETLIST ?= $(SLICE_RESULTS)/6_final.v
SCAN_SLICE_REFERENCE ?= $(SLICE_RESULTS)/3_place.v
SCAN_SLICE_DATABASE ?= $(SLICE_RESULTS)/3_place.odb
SCAN_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
SCAN_TOP_REFERENCE ?= $(TOP_RESULTS)/3_place.v
SCAN_TOP_DATABASE ?= $(TOP_RESULTS)/3_place.odb

# Cell models of the kit; its sequential file gives pin directions only
SCAN_KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_OPTIONS = --cells $(addprefix $(SCAN_KIT_MODELS)/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
    OA_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v) \
  --cell-ports $(SCAN_KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  --macros tb/fakeram_256x128.v \
  --simulator $(SCAN_SIM) --threads $(SCAN_THREADS)

.PHONY: scan-shift-slice scan-shift-top scan-shift-selftest

scan-shift-slice:
	python3 tests/scan/scan_check.py tests/scan/dmc_slice.toml \
	  --netlist $(SCAN_SLICE_NETLIST) --reference $(SCAN_SLICE_REFERENCE) \
	  $(if $(SCAN_SLICE_DATABASE),--reference-database $(SCAN_SLICE_DATABASE)) --work $(SCAN_WORK)/dmc_slice $(SCAN_OPTIONS)

scan-shift-top:
	python3 tests/scan/scan_check.py tests/scan/dmc_top.toml \
	  --netlist $(SCAN_TOP_NETLIST) --reference $(SCAN_TOP_REFERENCE) $(if $(SCAN_TOP_DATABASE),--reference-database $(SCAN_TOP_DATABASE)) \
	  --block dmc_slice=$(SCAN_SLICE_NETLIST),$(SCAN_SLICE_REFERENCE),$(SCAN_SLICE_DATABASE) \
	  --work $(SCAN_WORK)/dmc_top $(SCAN_OPTIONS)

# Small good and bad netlists: the good ones must pass and each bad one must fail
scan-shift-selftest:
	python3 tests/scan/selftest.py tests/cases/scan/cases.toml --work $(SCAN_WORK)/selftest $(SCAN_OPTIONS)
