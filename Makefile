# Valladolid-DMC: build, test and sign-off of dmc_slice and dmc_top

SHELL := /bin/bash
THREADS ?= 8

include flow/flow.mk
include flow/dmc_top/top.mk

# The top is not placed in CI: its early run reads the synthesized netlist.
TOP_EARLY_INPUT := $(TOP_NETLIST)

SIGNOFF_OUT := build/signoff_runs

.PHONY: test model bench-slice bench-top four-state early-slice early-top pictures

# Everything CI runs, in order
test: model bench-slice bench-top four-state slice-gpl slice-check slice-equiv early-slice early-top

# Reference model and the bench's cases
model:
	cd model && python3 test_model.py
	python3 model/gen_cases.py --check
	python3 model/gen_cos_table.py build/dmc_cos_table_pkg.sv && cmp build/dmc_cos_table_pkg.sv rtl/dmc_cos_table_pkg.sv

# Benches, coverage and mutants through the sign-off command
bench-slice:
	signoff run signoff/dmc_slice.toml --only lock,design,bench,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/dmc_slice.bench

bench-top:
	signoff run signoff/dmc_top.toml --only lock,design,bench,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/dmc_top.bench

# No control output unknown after reset, from an unknown start
four-state:
	$(call four_state,build/four_state,dmc_slice_tb:reset_midcell dmc_slice_tb:workload dmc_top_tb:core_reset dmc_top_tb:apb_reset)

# Constraints and taps before routing
early-slice: $(SLICE_RESULTS)/3_place.def
	signoff run signoff/dmc_slice.toml --early $(SLICE_RESULTS)/3_place.def -j $(THREADS) --out $(SIGNOFF_OUT)/dmc_slice.early

# The slice views are taken from the newest slice database, which only exists once
# the slice flow has run, so the top is made in a fresh make.
early-top: slice-place
	$(MAKE) --no-print-directory top-synth
	signoff run signoff/dmc_top.toml --early $(TOP_EARLY_INPUT) -j $(THREADS) --out $(SIGNOFF_OUT)/dmc_top.early

# Layout pictures for the documents (committed, made by flow/picture.py)
PICTURE_LEFS = $(SYNTH_TECH_LEF) $(SYNTH_LEF_FILES)

pictures: $(SLICE_RESULTS)/3_place.def $(TOP_RESULTS)/3_place.def
	mkdir -p doc/images
	PICTURE_LEFS='$(PICTURE_LEFS)' PICTURE_LAYERS='M1 M4 M5' PICTURE_SIZE=300x450 \
	  PICTURE_DEF=$(SLICE_RESULTS)/3_place.def PICTURE_PNG=$(abspath doc/images/dmc_slice_placed.png) \
	  klayout -zz -r flow/picture.py
	PICTURE_LEFS='$(PICTURE_LEFS) $(SLICE_VIEWS)/dmc_slice.lef' PICTURE_LAYERS='M1 M5' PICTURE_SIZE=600x450 \
	  PICTURE_DEF=$(TOP_RESULTS)/3_place.def PICTURE_PNG=$(abspath doc/images/dmc_top_placed.png) \
	  klayout -zz -r flow/picture.py
