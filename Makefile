# Valladolid-DMC: build, test and sign-off of dmc_slice and dmc_top

SHELL := /bin/bash
THREADS ?= 8

include flow/flow.mk
include flow/dmc_top/top.mk
include flow/flat_timing.mk
include flow/checks/checks.mk
include tests/scan/scan.mk
include flow/handoff/handoff.mk
include flow/eco/eco.mk

# The top is not placed in CI: its early run reads the synthesized netlist.
TOP_EARLY_INPUT := $(TOP_NETLIST)

SIGNOFF_OUT := build/signoff_runs

.PHONY: signoff-closed-top-layout signoff-slices signoff-closed-top signoff-eco-top signoff-slice-eco-branch signoff-slice-eco signoff-top-eco own-checks-eco
.PHONY: test model bench-slice bench-top four-state early-slice early-top pictures pictures-eco selftests signoff \
  signoff-slice signoff-top own-checks sources-check
.PHONY: test-benches test-eco-top-bench test-layout-and-eco

# Everything CI runs: the model and the ECO's patched copy first, then three branches side by side.
# The model's tests write into model/, which would make the patched copy stale under a running bench.
TEST_BRANCHES := test-benches test-eco-top-bench test-layout-and-eco

test:
	$(MAKE) --no-print-directory -j1 model eco-src
	@$(MAKE) --no-print-directory -k -j3 --output-sync=recurse $(TEST_BRANCHES) || { echo "make test: failed"; exit 1; }; \
	echo "make test: every branch passed"

# Each branch gets a share of THREADS in fifteenths, at least one: $(call test_share,N)
test_share = $(shell share=$$(( $(THREADS) * $(1) / 15 )); echo $$(( share > 0 ? share : 1 )))

# A branch is a serial make that stops at its first failure and reports its result and time.
define test_branch
@start=$$SECONDS; \
if $(MAKE) --no-print-directory -S -j1 $(1); then echo "make test: $@ passed in $$((SECONDS - start)) s"; \
else echo "make test: $@ failed after $$((SECONDS - start)) s"; exit 1; fi
endef

test-benches:
	$(call test_branch,bench-slice bench-top THREADS=$(call test_share,6))

test-eco-top-bench:
	$(call test_branch,eco-bench-top THREADS=$(call test_share,5))

# The top's early run takes the slice views from the routed slice, as the serial order gave it.
LAYOUT_SHARE = $(call test_share,4)

test-layout-and-eco:
	$(call test_branch,four-state eco-model eco-checks-selftest eco-multicycle-check selftests slice-gpl slice-check \
	  slice-equiv early-slice early-top eco-bench-slice THREADS=$(LAYOUT_SHARE) SLICE_THREADS=$(LAYOUT_SHARE) \
	  TOP_THREADS=$(LAYOUT_SHARE) SCAN_THREADS=$(LAYOUT_SHARE))

# The project's own checks, each on small bad inputs that it must reject, and the
# flat timing check on the routed slice
selftests: slice-final
	$(MAKE) --no-print-directory checks-selftest scan-shift-selftest flat-timing-selftest

# Reference model and the bench's cases
model:
	cd model && python3 test_model.py
	python3 model/gen_cases.py --check
	python3 model/gen_cos_table.py build/dmc_cos_table_pkg.sv && cmp build/dmc_cos_table_pkg.sv rtl/dmc_cos_table_pkg.sv

# Benches, coverage and mutants through the sign-off command
bench-slice:
	signoff run signoff/dmc_slice.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/dmc_slice.bench

bench-top:
	signoff run signoff/dmc_top.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/dmc_top.bench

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

pictures: $(SLICE_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.gds
	mkdir -p doc/images
	PICTURE_LEFS='$(PICTURE_LEFS)' PICTURE_LAYERS='M4 M5' PICTURE_SIZE=300x450 \
	  PICTURE_DEF=$(SLICE_RESULTS)/6_final.def PICTURE_PNG=$(abspath doc/images/dmc_slice_routed.png) \
	  klayout -zz -r flow/picture.py
	PICTURE_LEFS='$(PICTURE_LEFS) $(SLICE_VIEWS)/dmc_slice.lef' PICTURE_LAYERS='M6 M7' PICTURE_SIZE=900x670 \
	  PICTURE_DEF=$(TOP_RESULTS)/6_final.def PICTURE_BLOCK_DEFS=$(SLICE_RESULTS)/6_final.def \
	  PICTURE_PNG=$(abspath doc/images/dmc_top_routed.png) \
	  klayout -zz -r flow/picture.py

# The ECO slice, with the cells that the ECO added in their own colour
pictures-eco: $(ECO_SLICE_RESULTS)/6_final.gds
	mkdir -p doc/images
	PICTURE_LEFS='$(PICTURE_LEFS)' PICTURE_LAYERS= PICTURE_SIZE=300x470 \
	  PICTURE_DEF=$(ECO_SLICE_RESULTS)/6_final.def PICTURE_KEPT_CELLS=$(ECO_SLICE_RESULTS)/eco_closed_cells.txt \
	  PICTURE_PNG=$(abspath doc/images/dmc_slice_eco_routed.png) klayout -zz -r flow/picture.py

# The closed levels and the slot offset ECO's levels from a clean checkout to GDS, the whole
# sign-off of each, and the project's own checks of what the sign-off command does not judge.
# The slice's views come from its routed database, so the top is made in a fresh make. A top's
# power and IR checks read its slice's sign-off report, so each slice's whole run ends before
# its top's begins. The first step builds the closed top beside a serial branch of the closed
# slice's sign-off, the ECO slice, its views and its sign-off. The second runs two branches side
# by side: the closed top's sign-off and then its own checks, and the ECO top's layout and then
# its sign-off. Two whole runs at the top peak near 28 GB together. The ECO's own checks come
# last. Each branch is a serial make (-j1), since the layout's make calls take several steps in
# order. A failed run or check does not stop the rest: every one reports, and the target fails
# at the end if any of them failed.
signoff: slice-final slice-def
	@failed=; \
	$(MAKE) --no-print-directory -k -j2 signoff-closed-top-layout signoff-slices || failed="$$failed slice/closed-top"; \
	$(MAKE) --no-print-directory -k -j2 signoff-closed-top signoff-eco-top || failed="$$failed closed-top/eco-top"; \
	$(MAKE) --no-print-directory -j1 own-checks-eco || failed="$$failed own-checks-eco"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; echo "make signoff: no run or check failed (a sign-off run may still end OPEN on its pending list)"

signoff-closed-top-layout:
	$(MAKE) --no-print-directory -j1 top-final top-def sources-check

signoff-slices:
	@status=0; $(MAKE) --no-print-directory -j1 signoff-slice || status=1; \
	$(MAKE) --no-print-directory -j1 eco-slice eco-slice-views || status=1; \
	$(MAKE) --no-print-directory -j1 signoff-slice-eco-branch || status=1; \
	exit $$status

signoff-closed-top:
	@status=0; $(MAKE) --no-print-directory -j1 signoff-top || status=1; \
	$(MAKE) --no-print-directory -j1 own-checks || status=1; \
	exit $$status

signoff-eco-top:
	$(MAKE) --no-print-directory -j1 eco-top && $(MAKE) --no-print-directory -j1 signoff-top-eco

# The ECO slice is built just before, in the same branch, so this step runs its sign-off alone.
signoff-slice-eco-branch:
	signoff run signoff/dmc_slice_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/dmc_slice_eco.full

# SIGNOFF_FLAGS=--record writes the runs' figures to runs/signoff.csv, which the next runs' record check reads.
SIGNOFF_FLAGS ?=

signoff-slice: slice-final slice-def
	signoff run signoff/dmc_slice.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/dmc_slice.full

signoff-top: top-final top-def
	signoff run signoff/dmc_top.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/dmc_top.full

# The slot offset ECO's levels (flow/eco/eco.mk), each on its own configuration
signoff-slice-eco: eco-slice
	signoff run signoff/dmc_slice_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/dmc_slice_eco.full

signoff-top-eco: eco-top
	signoff run signoff/dmc_top_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/dmc_top_eco.full

# The supplies' feed points (bumps at the top, the top's landings on the slice's straps)
# follow from the top's grid. They are committed files, and must equal those of this layout.
SOURCES_DIR := build/sources

sources-check: $(TOP_RESULTS)/6_final.gds
	@mkdir -p $(SOURCES_DIR)
	python3 flow/dmc_top/slice_sources.py --def $(TOP_RESULTS)/6_final.def --slice-lef $(SLICE_VIEWS)/dmc_slice.lef \
	  --out $(SOURCES_DIR)/dmc_slice.sources.toml
	python3 flow/dmc_top/bump_sources.py --def $(TOP_RESULTS)/6_final.def --out $(SOURCES_DIR)/dmc_top.sources.toml
	@for level in dmc_slice dmc_top; do \
	  cmp -s $(SOURCES_DIR)/$$level.sources.toml signoff/$$level.sources.toml || \
	    { echo "signoff/$$level.sources.toml differs from this layout's: copy $(SOURCES_DIR)/$$level.sources.toml"; exit 1; }; \
	done

# Every check runs, and the target fails if any of them failed. Flat timing reads the
# parasitics that the sign-off runs extracted (one RC set serves every corner).
OWN_CHECK_INPUTS = FLAT_TOP_SPEF=$(SIGNOFF_OUT)/dmc_top.full/parasitics/SS.spef \
  FLAT_SLICE_SPEF=$(SIGNOFF_OUT)/dmc_slice.full/parasitics/SS.spef \
  SLICE_REPORT=$(SIGNOFF_OUT)/dmc_slice.full/report.json TOP_REPORT=$(SIGNOFF_OUT)/dmc_top.full/report.json \
  TOP_VIOLATIONS=$(SIGNOFF_OUT)/dmc_top.full/drc/violations.txt HOLD_NETLIST=$(SIGNOFF_OUT)/dmc_top.full/layout/final.v \
  CLOCK_RUN=$(SIGNOFF_OUT)/dmc_top.full

OWN_CHECKS := flat-timing check-slvt check-outline check-channels check-ir-sum check-bank-markers scan-shift-slice \
  scan-shift-top four-state check-hold-cells clock-arrivals

own-checks:
	@failed=; for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(OWN_CHECK_INPUTS) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; echo "own checks passed"

# The same checks on the ECO's layouts and sign-off runs. Its chains are read from its own
# netlist, since the ECO splices the new registers into them; its four-state simulation runs
# the patched sources, and the patched model and the two-cycle check run their own tests.
OWN_CHECK_INPUTS_ECO = SLICE_RESULTS=$(ECO_SLICE_RESULTS) TOP_RESULTS=$(ECO_TOP_RESULTS) SLICE_VIEWS=$(ECO_SLICE_VIEWS) \
  FLAT_DIR=build/flat_timing_eco FLAT_SDC_DIR=constraints/dmc_top_eco \
  FLAT_TOP_SPEF=$(SIGNOFF_OUT)/dmc_top_eco.full/parasitics/SS.spef \
  FLAT_SLICE_SPEF=$(SIGNOFF_OUT)/dmc_slice_eco.full/parasitics/SS.spef \
  SLICE_REPORT=$(SIGNOFF_OUT)/dmc_slice_eco.full/report.json TOP_REPORT=$(SIGNOFF_OUT)/dmc_top_eco.full/report.json \
  TOP_VIOLATIONS=$(SIGNOFF_OUT)/dmc_top_eco.full/drc/violations.txt OUTLINE_NETLIST=$(ECO_SLICE_NETLIST) \
  SCAN_WORK=build/scan_shift_eco SCAN_SLICE_REFERENCE=$(ECO_SLICE_RESULTS)/6_final.v SCAN_SLICE_DATABASE= \
  SCAN_TOP_REFERENCE=$(ECO_TOP_RESULTS)/6_final.v SCAN_TOP_DATABASE= \
  HOLD_NETLIST=$(SIGNOFF_OUT)/dmc_top_eco.full/layout/final.v CLOCK_RUN=$(SIGNOFF_OUT)/dmc_top_eco.full \
  CLOCK_DIR=build/clock_arrivals_eco

OWN_CHECKS_ECO := flat-timing check-slvt check-outline check-channels check-ir-sum check-bank-markers scan-shift-slice \
  scan-shift-top eco-four-state eco-model eco-checks-selftest eco-multicycle-check check-hold-cells clock-arrivals

own-checks-eco:
	@failed=; for check in $(OWN_CHECKS_ECO); do \
	  $(MAKE) --no-print-directory $$check $(OWN_CHECK_INPUTS_ECO) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "ECO own checks failed:$$failed"; exit 1; fi; echo "ECO own checks passed"
