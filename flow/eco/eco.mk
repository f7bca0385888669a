# The slot offset ECO: the patched copy of the sources, its checks and its layouts

ECO_PATCH := eco/slot_offset.patch
ECO_SRC := build/eco/src
ECO_SRC_DIRS := rtl tb model tests/cases

.PHONY: eco-src eco-model

# The frozen sources stay as they are; the patch is applied to a copy.
eco-src: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(ECO_PATCH) $(shell find $(ECO_SRC_DIRS) -type f)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	patch -s -p1 -d $(ECO_SRC) < $(ECO_PATCH)
	touch $@

# The patched model's own tests, and its cases against those in the patched copy
eco-model: $(ECO_SRC)/applied
	cd $(ECO_SRC)/model && python3 test_model.py
	cd $(ECO_SRC) && python3 model/gen_cases.py --check

# Synthesis of the patched slice, with the frozen slice's own settings
ECO_SLICE_SYNTH := $(abspath build/eco/slice_synth)
ECO_SLICE_NETLIST := $(ECO_SLICE_SYNTH)/dmc_slice.v
ECO_SLICE_RTL = $(addprefix $(ECO_SRC)/,$(SLICE_RTL))
ECO_STAMPS := $(abspath build/eco/stamps)
ECO_SLICE_SDC_FILES := $(wildcard constraints/dmc_slice_eco/*.sdc)

$(ECO_STAMPS)/slice_synth: $(ECO_SRC)/applied FORCE
	$(call content_stamp,$@,$(ECO_SLICE_RTL) $(SLICE_SDC_FILES) $(ECO_SLICE_SDC_FILES) tools/synth.tcl tools/tools.mk,$(SYNTH_DONT_USE))

$(ECO_SLICE_NETLIST): $(ECO_STAMPS)/slice_synth
	@mkdir -p $(dir $@)
	$(call synthesize,dmc_slice,$(ECO_SLICE_RTL),constraints/dmc_slice_eco/flow.sdc,$(dir $@),$(SLICE_THREADS))

# The ECO stage on the closed slice: a flow variant of its own, started from the closed
# final database and timed on the closed slice's sign-off parasitics
ECO_SLICE_RESULTS := $(SLICE_WORK)/results/asap7/dmc_slice/eco
ECO_SLICE_START := $(abspath build/signoff_runs/dmc_slice.full)
ECO_CHANGED := u_twiddle_gen.phase_a* u_twiddle_gen.phase_b* u_twiddle_gen.issue_time*
ECO_ORFS_ROUTE = $(ORFS_ROUTE) FLOW_VARIANT=eco

export SLICE_ECO_SETUP_MARGIN = 15
export SLICE_ECO_HOLD_MARGIN = 12
export SLICE_ECO_SETUP_GUARD = 5
export SLICE_ECO_CLOCK_GATE = ICGx4_ASAP7_75t_R

.PHONY: eco-slice-synth eco-slice eco-slice-def

eco-slice-synth: $(ECO_SLICE_NETLIST)
eco-slice: $(ECO_SLICE_RESULTS)/6_final.gds

$(ECO_SLICE_RESULTS)/patch.tcl: $(ECO_SLICE_NETLIST) $(SLICE_NETLIST) flow/eco/eco_cones.py
	@mkdir -p $(dir $@)
	python3 flow/eco/eco_cones.py --old $(SLICE_NETLIST) --new $(ECO_SLICE_NETLIST) \
	  --lef $(SYNTH_LEF_FILES) --changed $(ECO_CHANGED) --out $@

$(ECO_STAMPS)/slice_eco: $(ECO_SLICE_RESULTS)/patch.tcl $(SLICE_RESULTS)/6_final.odb FORCE
	$(call content_stamp,$@,$(ECO_SLICE_RESULTS)/patch.tcl $(SLICE_RESULTS)/6_final.odb flow/eco/slice_eco.tcl $(ECO_SLICE_SDC_FILES) \
	  $(ECO_SLICE_START)/parasitics/SS.spef $(ECO_SLICE_START)/parasitics/FF.spef,$(SLICE_ECO_SETUP_MARGIN) $(SLICE_ECO_HOLD_MARGIN) $(SLICE_ECO_SETUP_GUARD) $(SLICE_ECO_SIGNOFF_SETUP_MARGIN) $(SLICE_ECO_SIGNOFF_HOLD_MARGIN) $(ECO_SLICE_ROUNDS) $(SLICE_ECO_CLOCK_GATE))

$(ECO_SLICE_RESULTS)/5_route.odb: $(ECO_STAMPS)/slice_eco
	cp $(SLICE_RESULTS)/6_final.odb $(ECO_SLICE_RESULTS)/5_start.odb
	cp $(SLICE_RESULTS)/6_final.sdc $(ECO_SLICE_RESULTS)/5_start.sdc
	$(ECO_ORFS_ROUTE) run RUN_SCRIPT=$(abspath flow/eco/slice_eco.tcl) RUN_LOG_NAME_STEM=5_5_slice_eco \
	  ECO_PATCH_TCL=$(ECO_SLICE_RESULTS)/patch.tcl SLICE_SDC=$(abspath constraints/dmc_slice_eco/flow.sdc) \
	  ECO_SPEF_SLOW=$(ECO_SLICE_START)/parasitics/SS.spef ECO_SPEF_FAST=$(ECO_SLICE_START)/parasitics/FF.spef

# Second repair in rounds, each on sign-off's parasitics of the round before, as at the top
ECO_SLICE_REPAIR := $(abspath build/eco/slice_repair)
ECO_SLICE_ROUNDS := 1
export SLICE_ECO_SIGNOFF_SETUP_MARGIN = 20
export SLICE_ECO_SIGNOFF_HOLD_MARGIN = 4

$(ECO_SLICE_RESULTS)/6_final.gds: $(ECO_SLICE_RESULTS)/5_route.odb flow/eco/slice_eco_signoff.tcl
	$(ECO_ORFS_ROUTE) do-finish SLICE_SDC=$(abspath constraints/dmc_slice_eco/flow.sdc)
	@mkdir -p $(ECO_SLICE_REPAIR)
	@for round in $(ECO_SLICE_ROUNDS); do \
	  out=$(ECO_SLICE_REPAIR)/round$$round; \
	  echo "ECO slice repair, round $$round"; \
	  signoff run signoff/dmc_slice_eco.toml --only slack -j $(SLICE_THREADS) --out $$out > $$out.log 2>&1; \
	  test -s $$out/parasitics/SS.spef -a -s $$out/parasitics/FF.spef || { tail -20 $$out.log; exit 1; }; \
	  grep -E '^(PASS|FAIL|ERROR)' $$out.log; \
	  $(ECO_ORFS_ROUTE) run RUN_SCRIPT=$(abspath flow/eco/slice_eco_signoff.tcl) RUN_LOG_NAME_STEM=5_6_slice_eco_signoff_$$round \
	    SLICE_SDC=$(abspath constraints/dmc_slice_eco/flow.sdc) \
	    ECO_SPEF_SLOW=$$out/parasitics/SS.spef ECO_SPEF_FAST=$$out/parasitics/FF.spef || exit 1; \
	  $(ECO_ORFS_ROUTE) do-finish SLICE_SDC=$(abspath constraints/dmc_slice_eco/flow.sdc) || exit 1; \
	done
	$(ECO_ORFS_ROUTE) do-gds
	$(MAKE) --no-print-directory eco-frozen-check

# The [frozen] table names the cells that the ECO removed; it is committed, and must be this layout's.
ECO_FROZEN := signoff/dmc_slice_eco.frozen.toml

.PHONY: eco-frozen-check
eco-frozen-check:
	@mkdir -p build/eco
	python3 flow/eco/frozen_table.py --removed $(ECO_SLICE_RESULTS)/eco_removed.txt \
	  --start build/flow_slice/results/asap7/dmc_slice/base/6_final.def --new 'u_cfg_regs.g_offset*' \
	  --out build/eco/$(notdir $(ECO_FROZEN))
	@cmp -s build/eco/$(notdir $(ECO_FROZEN)) $(ECO_FROZEN) || \
	  { echo "$(ECO_FROZEN) differs from this layout's: copy build/eco/$(notdir $(ECO_FROZEN))"; exit 1; }

# Slice views of the ECO slice for the top, one corner a session, as for the closed slice
ECO_SLICE_VIEWS := $(TOP_WORK)/slice_eco

define eco_slice_view
VIEW_CORNER=$(1) VIEW_LIBS='$(2)' VIEW_LEF='$(3)' VIEW_DIR=$(ECO_SLICE_VIEWS) VIEW_SDC=$(ECO_SLICE_VIEWS)/dmc_slice_views.sdc \
SLICE_ODB=$(ECO_SLICE_RESULTS)/6_final.odb SLICE_SPEF='$(ECO_SLICE_RESULTS)/6_final.spef' SLICE_CLOCKED=1 \
PLATFORM_DIR=$(ASAP7_DIR) $(PNR_EXE) -threads $(TOP_THREADS) -exit flow/dmc_top/slice_views.tcl > $(ECO_SLICE_VIEWS)/views_$(1).log 2>&1 \
  || { tail -20 $(ECO_SLICE_VIEWS)/views_$(1).log; exit 1; }
endef

$(ECO_SLICE_VIEWS)/dmc_slice.lef: $(ECO_SLICE_RESULTS)/6_final.gds flow/dmc_top/slice_views.tcl
	@mkdir -p $(ECO_SLICE_VIEWS)
	grep -v '^set_driving_cell' $(ECO_SLICE_RESULTS)/6_final.sdc > $(ECO_SLICE_VIEWS)/dmc_slice_views.sdc
	$(call eco_slice_view,slow,$(call asap7_cells,SS) $(SLICE_BANK_LIB),$@.new)
	$(call eco_slice_view,fast,$(call asap7_cells,FF) $(SLICE_BANK_LIB),)
	$(call eco_slice_view,typical,$(call asap7_cells,TT) $(SLICE_BANK_LIB),)
	mv $@.new $@

# The top on the ECO slice: its RTL and netlist don't change, and the slice keeps its outline and
# pins, so the closed top's routed database is repaired on the ECO slice's timing views, in rounds
# on sign-off's parasitics as the closed top's second repair, and its GDS takes the ECO slice's.
# It takes no hold cell out and repairs no slew, since the ECO may add cells to the closed top but
# neither remove nor resize them.
ECO_TOP_RESULTS := $(TOP_WORK)/results/asap7/dmc_top/eco
ECO_TOP_REPAIR := $(TOP_WORK)/eco_repair
ECO_TOP_ROUNDS := 1
ECO_TOP_ORFS_ROUTE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/dmc_top/route.mk) \
  WORK_HOME=$(TOP_WORK) TOP_NETLIST=$(TOP_NETLIST) SLICE_VIEWS=$(ECO_SLICE_VIEWS) NUM_CORES=$(TOP_THREADS) \
  DONT_USE_CELLS='$(SLICE_DONT_USE)' SLICE_GDS=$(ECO_SLICE_RESULTS)/6_final.gds FLOW_VARIANT=eco \
  ECO_SIGNOFF_CLOSED=0

.PHONY: eco-top eco-slice-views

eco-slice-views: $(ECO_SLICE_VIEWS)/dmc_slice.lef
eco-top: $(ECO_TOP_RESULTS)/6_final.gds

$(ECO_STAMPS)/top_eco: $(ECO_SLICE_VIEWS)/dmc_slice.lef $(TOP_RESULTS)/6_final.odb FORCE
	$(call content_stamp,$@,$(TOP_RESULTS)/6_final.odb $(ECO_SLICE_VIEWS)/dmc_slice.lef $(ECO_SLICE_VIEWS)/dmc_slice_slow.lib \
	  $(ECO_SLICE_VIEWS)/dmc_slice_fast.lib $(ECO_SLICE_RESULTS)/6_final.gds flow/dmc_top/eco_signoff.tcl flow/dmc_top/eco.mk,$(ECO_TOP_ROUNDS))

$(ECO_TOP_RESULTS)/6_final.gds: $(ECO_STAMPS)/top_eco
	@cmp -s $(SLICE_VIEWS)/dmc_slice.lef $(ECO_SLICE_VIEWS)/dmc_slice.lef \
	  || { echo "the ECO slice's abstract differs from the closed slice's"; diff $(SLICE_VIEWS)/dmc_slice.lef $(ECO_SLICE_VIEWS)/dmc_slice.lef | head; exit 1; }
	@mkdir -p $(ECO_TOP_RESULTS) $(ECO_TOP_REPAIR)
	cp $(TOP_RESULTS)/6_final.odb $(ECO_TOP_RESULTS)/5_route.odb
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_TOP_RESULTS)/5_route.sdc
	$(ECO_TOP_ORFS_ROUTE) do-finish
	@for round in $(ECO_TOP_ROUNDS); do \
	  out=$(ECO_TOP_REPAIR)/round$$round; \
	  echo "ECO top repair, round $$round"; \
	  signoff run signoff/dmc_top_eco.toml --only slack -j $(TOP_THREADS) --out $$out > $$out.log 2>&1; \
	  test -s $$out/parasitics/SS.spef -a -s $$out/parasitics/FF.spef || { tail -20 $$out.log; exit 1; }; \
	  grep -E '^(PASS|FAIL|ERROR)' $$out.log; \
	  $(ECO_TOP_ORFS_ROUTE) run RUN_SCRIPT=$(abspath flow/dmc_top/eco_signoff.tcl) RUN_LOG_NAME_STEM=5_5_eco_signoff_$$round \
	    ECO_SPEF_SLOW=$$out/parasitics/SS.spef ECO_SPEF_FAST=$$out/parasitics/FF.spef || exit 1; \
	  $(ECO_TOP_ORFS_ROUTE) do-finish || exit 1; \
	done
	$(ECO_TOP_ORFS_ROUTE) do-gds

# The two-cycle check of the configuration paths, on its own: a step or an issue one cycle after
# a write must fail it, two cycles after must not.
ECO_CHECK_DIR := build/eco/check_selftest
ECO_CHECK_FILES = $(addprefix $(ECO_SRC)/,rtl/dmc_cos_table_pkg.sv rtl/dmc_pkg.sv tb/dmc_eco_checks.sv tb/dmc_eco_checks_selftest.sv)

.PHONY: eco-checks-selftest
eco-checks-selftest: $(ECO_SRC)/applied
	@mkdir -p $(ECO_CHECK_DIR)
	$(call simulate,$(ECO_CHECK_DIR)/good.log,dmc_eco_checks_selftest,$(ECO_CHECK_FILES),+mode=good)
	@for mode in walk_early issue_early; do \
	  if $(call simulate,$(ECO_CHECK_DIR)/$$mode.log,dmc_eco_checks_selftest,$(ECO_CHECK_FILES),+mode=$$mode); then \
	    echo "multicycle check self-test: $$mode passed, but must fail"; exit 1; fi; \
	  grep -q 'multicycle check: ' $(ECO_CHECK_DIR)/$$mode.log || { echo "$$mode failed for another reason"; exit 1; }; \
	done
	@echo "multicycle check self-test passed: both one-cycle cases failed"

# Four-state reset simulation of the patched sources
.PHONY: eco-four-state
eco-four-state: $(ECO_SRC)/applied
	SOURCE_ROOT=$(ECO_SRC) $(call four_state,build/eco/four_state,dmc_slice_tb:reset_midcell dmc_slice_tb:workload dmc_top_tb:core_reset dmc_top_tb:apb_reset)

# The two-cycle rule of the configuration paths, checked in every run of both ECO benches: the
# checker is bound into twiddle_gen, which the sign-off command's bench may not reach into.
ECO_BENCH_RUNS = $(shell python3 -c "import json; \
  print(' '.join(b + ':' + p.split()[0].split('=', 1)[1] for b, d in (('dmc_slice_tb', 'designs/dmc_slice_eco.json'), ('dmc_top_tb', 'designs/dmc_top_eco.json')) \
  for p in json.load(open(d))['bench']['plusargs']))")

# The ECO levels' benches, coverage and mutants through the sign-off command, on the patched copy
.PHONY: eco-bench-slice eco-bench-top
eco-bench-slice: $(ECO_SRC)/applied
	signoff run signoff/dmc_slice_eco.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/dmc_slice_eco.bench

eco-bench-top: $(ECO_SRC)/applied
	signoff run signoff/dmc_top_eco.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/dmc_top_eco.bench

.PHONY: eco-multicycle-check
eco-multicycle-check: $(ECO_SRC)/applied
	SOURCE_ROOT=$(ECO_SRC) EXTRA_FILES='tb/dmc_eco_checks.sv tb/dmc_eco_binds.sv' \
	  $(call four_state,build/eco/multicycle_check,$(ECO_BENCH_RUNS))
