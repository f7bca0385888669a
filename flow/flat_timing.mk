# Flat timing of the top and its eight slices with extracted parasitics

ifndef TOP_RESULTS
include flow/dmc_top/top.mk
endif

FLAT_TIMER ?= $(PNR_EXE)
FLAT_DIR ?= build/flat_timing
# The top constraints of each mode
FLAT_SDC_DIR ?= constraints/dmc_top
FLAT_MODES := func shift
FLAT_CORNERS := slow fast

FLAT_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
FLAT_TOP_SPEF ?= $(TOP_RESULTS)/6_final.spef
FLAT_SLICE_NETLIST ?= $(SLICE_RESULTS)/6_final.v
FLAT_SLICE_SPEF ?= $(SLICE_RESULTS)/6_final.spef

FLAT_BOTH_LEVELS = FLAT_TOP=dmc_top FLAT_NETLISTS='$(FLAT_TOP_NETLIST) $(FLAT_SLICE_NETLIST)' FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
  FLAT_BLOCK=dmc_slice FLAT_BLOCK_SPEF=$(FLAT_SLICE_SPEF) FLAT_BLOCK_COUNT=8 FLAT_BLOCK_CLOCK=clk
FLAT_SLICE_ALONE = FLAT_TOP=dmc_slice FLAT_NETLISTS=$(FLAT_SLICE_NETLIST) FLAT_TOP_SPEF=$(FLAT_SLICE_SPEF)

# Clock gate models. With ENA or SE held at 1, OpenSTA takes the ICG cells' conditional falling
# arc in place of their default arc, and no rising edge passes the gate, so in shift mode every
# register behind a gate would go untimed. The copies drop that condition.
FLAT_GATE_LIBS := $(foreach corner,SS FF,$(foreach vt,LVT RVT SLVT,$(FLAT_DIR)/liberty/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

$(FLAT_DIR)/liberty/%.lib: $(ASAP7_DIR)/lib/NLDM/%.lib
	@mkdir -p $(dir $@)
	perl -0pe 's/(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$$1/g' $< > $@.new
	@if cmp -s $< $@.new; then echo "$<: no clock gate arc to mend"; rm $@.new; exit 1; fi
	mv $@.new $@

# Cells of a corner in the three thresholds, the clock gates from the copies, and the bank
flat_libs = $(foreach lib,$(call asap7_cells,$(1)),$(if $(findstring _SEQ_,$(lib)),$(FLAT_DIR)/liberty/$(notdir $(lib)),$(lib))) \
  $(SLICE_BANK_LIB)
flat_kit_corner = $(if $(filter slow,$(1)),SS,FF)

# One session in the background, one thread: $(call flat_session,FOLDER,MODE,CORNER,SDC,INPUTS).
# FOLDER/status gets its exit code and run time in seconds.
define flat_session
mkdir -p $(1); ( start=$$SECONDS; env $(5) FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_SDC=$(4) FLAT_OUT=$(1) \
  FLAT_LIBS='$(call flat_libs,$(call flat_kit_corner,$(3)))' \
  $(FLAT_TIMER) -threads 1 -no_init -exit flow/flat_timing.tcl > $(1)/session.log 2>&1; \
  echo $$? $$((SECONDS - start)) > $(1)/status ) &
endef

# A line a session into SUMMARY, then the table: $(call flat_summary,SUMMARY,FOLDERS)
# flat_passed fails unless every session of FOLDERS ended with 0.
define flat_summary
{ printf '%-12s %-6s %-5s %9s %11s %9s %11s %5s  %s\n' session mode corner setup "setup TNS" hold "hold TNS" s result; \
  for folder in $(2); do \
    read code seconds < $$folder/status; \
    figures=$$(cat $$folder/figures.txt 2>/dev/null || echo "- - - - - -"); \
    result=passed; \
    if [ $$code != 0 ]; then \
      result=$$(sed -n 's/^flat timing: //p' $$folder/session.log | tail -1); \
      result="failed: $${result:-exit $$code, see $$folder/session.log}"; \
    fi; \
    printf '%-12s %-6s %-5s %9s %11s %9s %11s %5s  %s\n' $$(basename $$folder) $$figures $$seconds "$$result"; \
  done; } > $(1); \
cat $(1)
endef

flat_passed = cat $(addsuffix /status,$(1)) | awk '$$1 != 0 { bad = 1 } END { exit bad || NR != $(words $(1)) }'

FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(mode)_$(corner)))

.PHONY: flat-timing flat-timing-selftest

# Both modes at both corners side by side. The kit has one extraction corner, so the slow corner
# reads the one SPEF as its max RC and the fast corner as its min RC.
flat-timing: $(FLAT_GATE_LIBS)
	@rm -rf $(FLAT_SESSIONS) $(FLAT_DIR)/summary.txt
	@$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	  $(call flat_session,$(FLAT_DIR)/$(mode)_$(corner),$(mode),$(corner),$(FLAT_SDC_DIR)/$(mode).sdc,$(FLAT_BOTH_LEVELS)))) wait
	@$(call flat_summary,$(FLAT_DIR)/summary.txt,$(FLAT_SESSIONS))
	@$(call flat_passed,$(FLAT_SESSIONS))

# The check on the slice alone, as built, with the clock tightened to 800 ps, and with its SPEF missing.
# Only the first may pass.
FLAT_TEST_DIR := $(FLAT_DIR)/selftest
FLAT_TEST_CASES := as_built tight_clock missing_spef

flat-timing-selftest: $(FLAT_GATE_LIBS)
	@rm -rf $(FLAT_TEST_DIR)
	@$(call flat_session,$(FLAT_TEST_DIR)/as_built,func,slow,constraints/dmc_slice/func.sdc,$(FLAT_SLICE_ALONE)) \
	  $(call flat_session,$(FLAT_TEST_DIR)/tight_clock,func,slow,tests/cases/flat_timing/func_tight.sdc,$(FLAT_SLICE_ALONE)) \
	  $(call flat_session,$(FLAT_TEST_DIR)/missing_spef,func,fast,constraints/dmc_slice/func.sdc,\
	    $(FLAT_SLICE_ALONE) FLAT_TOP_SPEF=$(FLAT_TEST_DIR)/no_such.spef) wait
	@$(call flat_summary,$(FLAT_TEST_DIR)/summary.txt,$(addprefix $(FLAT_TEST_DIR)/,$(FLAT_TEST_CASES)))
	@$(call flat_passed,$(FLAT_TEST_DIR)/as_built)
	@grep -q 'setup slack -' $(FLAT_TEST_DIR)/tight_clock/session.log
	@grep -q 'missing input .*no_such.spef' $(FLAT_TEST_DIR)/missing_spef/session.log
	@echo "flat timing self-test passed: the tight clock and the missing SPEF both failed"

# The top's worst endpoints on sign-off's parasitics of its routed layout and on the flow's own,
# side by side: setup at SS, hold at FF. The layout is sign-off's copy of the database.
COMPARE_DIR := build/compare_parasitics
COMPARE_RUN ?= $(SIGNOFF_OUT)/dmc_top.full
COMPARE_TIMER ?= openroad

.PHONY: compare-parasitics
compare-parasitics:
	@mkdir -p $(COMPARE_DIR)
	@for side in max min; do \
	  corner=$$([ $$side = max ] && echo SS || echo FF); view=$$([ $$side = max ] && echo slow || echo fast); \
	  libs="$(call asap7_cells,SS) $(SLICE_BANK_LIB) $(SLICE_VIEWS)/dmc_slice_slow.lib"; \
	  [ $$side = min ] && libs="$(call asap7_cells,FF) $(SLICE_BANK_LIB) $(SLICE_VIEWS)/dmc_slice_fast.lib"; \
	  COMPARE_ODB=$(COMPARE_RUN)/layout/final.odb COMPARE_LIBS="$$libs" COMPARE_SDC=constraints/dmc_top/func.sdc \
	  COMPARE_FIRST=$(COMPARE_RUN)/parasitics/$$corner.spef COMPARE_SECOND=$(TOP_RESULTS)/6_final.spef \
	  COMPARE_SIDE=$$side COMPARE_COUNT=20 COMPARE_OUT=$(COMPARE_DIR)/$$side.txt \
	  $(COMPARE_TIMER) -no_init -exit flow/compare_parasitics.tcl > $(COMPARE_DIR)/$$side.log 2>&1 \
	    || { tail -5 $(COMPARE_DIR)/$$side.log; exit 1; }; \
	  cat $(COMPARE_DIR)/$$side.txt; \
	done

# Clock arrival at the routed top's registers, at the slices' clock pins and, with the slice
# view's insertion, at the slices' registers: SS and FF side by side on a sign-off run. The mean
# at the top's flops at SS must come in under CLOCK_TOP_MAX_SS (release 1.0 measured 582 ps).
CLOCK_DIR ?= build/clock_arrivals
CLOCK_RUN ?= $(SIGNOFF_OUT)/dmc_top.full
CLOCK_SPEF_DIR ?= $(CLOCK_RUN)/parasitics
CLOCK_SDC ?= constraints/dmc_top/func.sdc
CLOCK_TOP_MAX_SS ?= 582
CLOCK_TIMER ?= openroad

# One corner in the background: $(call clock_session,CORNER,VIEW). CORNER/status gets the exit code.
define clock_session
mkdir -p $(CLOCK_DIR)/$(1); ( CLOCK_ODB=$(CLOCK_RUN)/layout/final.odb CLOCK_LIBS='$(call asap7_cells,$(1)) $(SLICE_BANK_LIB)' \
  CLOCK_SLICE_VIEW=$(SLICE_VIEWS)/dmc_slice_$(2).lib CLOCK_SPEF=$(CLOCK_SPEF_DIR)/$(1).spef CLOCK_SDC=$(CLOCK_SDC) \
  CLOCK_CORNER=$(1) CLOCK_OUT=$(CLOCK_DIR)/$(1) \
  $(CLOCK_TIMER) -threads 1 -no_init -exit flow/clock_arrivals.tcl > $(CLOCK_DIR)/$(1)/session.log 2>&1; \
  echo $$? > $(CLOCK_DIR)/$(1)/status ) &
endef

.PHONY: clock-arrivals clock-arrivals-selftest
clock-arrivals:
	@rm -rf $(CLOCK_DIR)
	@$(call clock_session,SS,slow) $(call clock_session,FF,fast) wait
	@failed=; for corner in SS FF; do \
	  folder=$(CLOCK_DIR)/$$corner; \
	  if [ "$$(cat $$folder/status)" != 0 ] || [ ! -s $$folder/summary.txt ]; then \
	    reason=$$(sed -n 's/^clock_arrivals: //p' $$folder/session.log | tail -1); \
	    echo "clock arrivals: $$corner session failed: $${reason:-see $$folder/session.log}"; \
	    failed=1; \
	  fi; \
	done; \
	[ -z "$$failed" ]
	@{ cat $(CLOCK_DIR)/SS/summary.txt; echo; cat $(CLOCK_DIR)/FF/summary.txt; } > $(CLOCK_DIR)/summary.txt
	@mean=$$(awk '$$1 == "top_clk_flops_mean" { print $$2 }' $(CLOCK_DIR)/SS/figures.txt); \
	if ! [[ "$$mean" =~ ^[0-9]+(\.[0-9]+)?$$ ]]; then \
	  echo "clock arrivals: no SS mean at the top's flops in $(CLOCK_DIR)/SS/figures.txt"; exit 1; \
	fi; \
	if awk -v mean=$$mean -v bound=$(CLOCK_TOP_MAX_SS) 'BEGIN { exit !(mean < bound) }'; then \
	  result="below the bound of $(CLOCK_TOP_MAX_SS) ps: passed"; \
	else \
	  result="at or above the bound of $(CLOCK_TOP_MAX_SS) ps: failed"; \
	fi; \
	printf '\nSS mean clk arrival at the top flops %s ps, %s\n' $$mean "$$result" >> $(CLOCK_DIR)/summary.txt; \
	cat $(CLOCK_DIR)/summary.txt; \
	[[ "$$result" == *passed ]]

# The check with the SS parasitics missing, with a slice view that lacks its clock tree paths,
# and with the bound below the real mean. Each must fail, and for its own reason.
CLOCK_TEST_DIR := build/clock_arrivals_selftest

# $(call clock_must_fail,CASE,SETTINGS,MESSAGE)
define clock_must_fail
$(MAKE) --no-print-directory clock-arrivals CLOCK_DIR=$(CLOCK_TEST_DIR)/$(1) $(2) > $(CLOCK_TEST_DIR)/$(1).log 2>&1 \
  && { echo "clock arrivals self-test: $(1) passed"; exit 1; }; \
grep -q '$(3)' $(CLOCK_TEST_DIR)/$(1).log || { echo "clock arrivals self-test: $(1) failed for another reason"; \
  tail -5 $(CLOCK_TEST_DIR)/$(1).log; exit 1; }
endef

clock-arrivals-selftest:
	@rm -rf $(CLOCK_TEST_DIR) && mkdir -p $(CLOCK_TEST_DIR)
	@$(call clock_must_fail,missing_spef,CLOCK_SPEF_DIR=$(CLOCK_TEST_DIR)/no_such,SS session failed: missing input .*no_such/SS.spef)
	@$(call clock_must_fail,no_tree_path,SLICE_VIEWS=tests/cases/clock_arrivals/no_tree_path,SS session failed: no max_clock_tree_path)
	@$(call clock_must_fail,low_bound,CLOCK_TOP_MAX_SS=400,at or above the bound of 400 ps: failed)
	@echo "clock arrivals self-test passed: the missing SPEF, the view without tree paths and the low bound all failed"

# Hold terms of the ten worst cube-memory inputs at FF on sign-off's parasitics of a routed top: the
# capture register's clock against the mean and against the register that the port budget counts from,
# the path's own delay and that of its hold cells. A table for the run records, not a check.
CUBE_RUN ?= $(SIGNOFF_OUT)/dmc_top.full
CUBE_OUT ?= build/cube_hold/$(notdir $(CUBE_RUN)).txt

.PHONY: cube-hold
cube-hold:
	@mkdir -p $(dir $(CUBE_OUT))
	@CUBE_ODB=$(CUBE_RUN)/layout/final.odb CUBE_SPEF=$(CUBE_RUN)/parasitics/FF.spef CUBE_SDC=constraints/dmc_top/func.sdc \
	  CUBE_LIBS="$(call asap7_cells,FF) $(SLICE_BANK_LIB) $(SLICE_VIEWS)/dmc_slice_fast.lib" CUBE_OUT=$(CUBE_OUT) \
	  $(COMPARE_TIMER) -no_init -exit flow/cube_hold.tcl > $(CUBE_OUT).log 2>&1 || { tail -5 $(CUBE_OUT).log; exit 1; }
	@cat $(CUBE_OUT)

# The top's per-layer wire values for the flow's estimates (flow/dmc_top/fitted_rc.tcl), fitted to
# sign-off's extraction of a routed top
FIT_RUN ?= $(SIGNOFF_OUT)/dmc_top.full

.PHONY: fit-wire-rc
fit-wire-rc:
	python3 flow/checks/rc_fit.py --def $(FIT_RUN)/layout/final.def --spef $(FIT_RUN)/parasitics/SS.spef \
	  --tcl flow/dmc_top/fitted_rc.tcl
