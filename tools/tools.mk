# Tools of the flow and how each is called

ifndef TOOLS_MK
TOOLS_MK := 1

SYNTH_EXE := gatesyn
PNR_EXE := /usr/local/bin/laypnr
SIM_EXE := poppy
EQUIV_EXE := eqcheck

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Repair of a routed database on extracted parasitics, sourced by the flow's ECO stage
export ROUTED_REPAIR_TCL := $(TOOLS_DIR)/routed_repair.tcl

# Price on leaky cells in synthesis; 0.12 keeps SLVT near a fifth of the cells
SYNTH_LEAK_PRICE ?= 0.12

# Synthesis: $(call synthesize,TOP,FILES,SDC,OUT_DIR,THREADS)
# The variables name the kit's views; flow.mk sets them from the flow configuration.
define synthesize
@echo "synthesis of $(1) into $(4)"
@SYNTH_LEAK_PRICE='$(SYNTH_LEAK_PRICE)' SYNTH_TOP='$(1)' SYNTH_FILES='$(2)' SYNTH_SDC='$(3)' SYNTH_OUT_DIR='$(4)' SYNTH_THREADS='$(5)' \
SYNTH_LIBS='$(SYNTH_LIB_FILES)' SYNTH_TECH_LEF='$(SYNTH_TECH_LEF)' SYNTH_LEFS='$(SYNTH_LEF_FILES)' \
SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_TIE_HIGH='$(SYNTH_TIE_HIGH)' SYNTH_TIE_LOW='$(SYNTH_TIE_LOW)' \
$(SYNTH_EXE) $(TOOLS_DIR)/synth.tcl > $(4)/synth.log 2>&1 || { tail -30 $(4)/synth.log; exit 1; }
@grep -h 'FLOW-040' $(4)/synth.log || true
endef

# Equivalence: $(call prove_equivalent,TOP,RTL,NETLIST,STAGES,WORK,THREADS)
# Passes only on exit 0; scan_en is held at 0 and scan_out is left out of both sides.
define prove_equivalent
EQUIV_LIBS='$(SYNTH_LIB_FILES)' $(TOOLS_DIR)/eqcheck.sh $(1) $(3) $(4) $(5) $(6) $(2)
endef

# One simulation run that must end without an error: $(call simulate,LOG,TOP,FILES,PLUSARGS)
define simulate
$(SIM_EXE) sim $(3) --top $(2) --seed 1 $(4) > $(1) 2>&1
endef

# Four-state reset simulation: $(call four_state,OUT_DIR,BENCH:RUN ...)
define four_state
$(TOOLS_DIR)/four_state.sh $(1) $(2)
endef

endif
