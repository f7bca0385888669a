# Slice flow from synthesis through placement

include tools/tools.mk
include flow/dmc_slice/cells.mk

FLOW_HOME ?= /opt/orfs/flow
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
SLICE_THREADS ?= 8

SLICE_WORK ?= $(abspath build/flow_slice)
SLICE_CONFIG := $(abspath flow/dmc_slice/config.mk)
# Scan chains a slice, as the slice's flow configuration sets them
SLICE_SCAN_CHAINS := $(shell sed -n 's/^export SCAN_CHAINS *= *//p' flow/dmc_slice/config.mk)
SLICE_RESULTS := $(SLICE_WORK)/results/asap7/dmc_slice/base
SLICE_STAMPS := $(SLICE_WORK)/stamps
SLICE_NETLIST := $(SLICE_WORK)/synth/dmc_slice.v

# RTL of the slice, as the design description lists it
SLICE_RTL ?= $(shell python3 -c "import json; print(' '.join(json.load(open('designs/dmc_slice.json'))['files']))")
SLICE_SDC_FILES := $(wildcard constraints/dmc_slice/*.sdc)

# Cells: slow views of the three thresholds, the bank last because the first library sets the units
SLICE_VTS := L R SL
SLICE_VT_NAMES := LVT RVT SLVT
SYNTH_LIB_FILES = $(foreach vt,$(SLICE_VT_NAMES),\
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
  $(ASAP7_DIR)/lib/NLDM/fakeram_256x128.lib
SYNTH_TECH_LEF = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef
SYNTH_LEF_FILES = $(foreach vt,$(SLICE_VTS),$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ASAP7_DIR)/lef/fakeram_256x128.lef
SYNTH_TIE_HIGH = TIEHIx1_ASAP7_75t_L H
SYNTH_TIE_LOW = TIELOx1_ASAP7_75t_L L

SYNTH_DONT_USE = $(SLICE_SYNTH_DONT_USE)

# Flow scripts, run from the project root so that the constraints find their parts
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(SLICE_CONFIG) \
  WORK_HOME=$(SLICE_WORK) SLICE_NETLIST=$(SLICE_NETLIST) NUM_CORES=$(SLICE_THREADS)

ORFS_ROUTE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/dmc_slice/route.mk) \
  WORK_HOME=$(SLICE_WORK) SLICE_NETLIST=$(SLICE_NETLIST) NUM_CORES=$(SLICE_THREADS)

# A stage is redone when its inputs' content changes: its stamp holds their hash
# and is rewritten only when that hash moves. $(call content_stamp,STAMP,FILES,WORDS)
define content_stamp
@mkdir -p $(dir $(1))
@{ sha256sum $(2) | cut -d' ' -f1; echo '$(3)'; } | sha256sum > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(notdir $(1)): inputs changed"; fi
endef

.PHONY: slice-synth slice-floorplan slice-gpl slice-place slice-def slice-timing slice-equiv slice-check \
  slice-cts slice-grt slice-route slice-final FORCE

slice-synth: $(SLICE_NETLIST)
slice-floorplan: $(SLICE_RESULTS)/2_floorplan.odb
slice-gpl: $(SLICE_RESULTS)/3_3_place_gp.def
slice-place: $(SLICE_RESULTS)/3_place.def
slice-cts: $(SLICE_RESULTS)/4_cts.odb
slice-grt: $(SLICE_RESULTS)/5_1_grt.odb
slice-route: $(SLICE_RESULTS)/5_route.odb
slice-final: $(SLICE_RESULTS)/6_final.gds
slice-def: $(SLICE_RESULTS)/2_floorplan.def $(SLICE_RESULTS)/3_3_place_gp.def $(SLICE_RESULTS)/3_place.def
slice-timing: $(SLICE_WORK)/reports/placed_timing.rpt
slice-equiv: $(SLICE_WORK)/equiv/passed
slice-check: $(SLICE_RESULTS)/3_place.def $(SLICE_RESULTS)/2_floorplan.def
	python3 flow/check_floorplan.py --floorplan $(SLICE_RESULTS)/2_floorplan.def \
	  --placed $(SLICE_RESULTS)/3_place.def --config $(SLICE_CONFIG) --lef $(SYNTH_LEF_FILES) --chains $(SLICE_SCAN_CHAINS)

# Synthesis
$(SLICE_STAMPS)/synth: FORCE
	$(call content_stamp,$@,$(SLICE_RTL) $(SLICE_SDC_FILES) tools/synth.tcl tools/tools.mk,$(SLICE_RTL) $(SYNTH_DONT_USE))

$(SLICE_NETLIST): $(SLICE_STAMPS)/synth
	@mkdir -p $(dir $@)
	$(call synthesize,dmc_slice,$(SLICE_RTL),constraints/dmc_slice/flow.sdc,$(dir $@),$(SLICE_THREADS))

# Floorplan, scan swap, taps and power grid
# The core frozen with the RTL, for a die of 135.216 x 200.880 um
SLICE_CORE := 130.896 196.560

$(SLICE_STAMPS)/floorplan: $(SLICE_NETLIST) FORCE
	$(call content_stamp,$@,$(SLICE_NETLIST) flow/dmc_slice/floorplan.py flow/dmc_slice/config.mk flow/dmc_slice/cells.mk \
	  flow/dmc_slice/pdn.tcl flow/dmc_slice/dont_use.tcl flow/dmc_slice/scan_swap.tcl $(SLICE_SDC_FILES),$(SLICE_DONT_USE) $(SLICE_CORE))

$(SLICE_RESULTS)/2_floorplan.odb: $(SLICE_STAMPS)/floorplan
	python3 flow/dmc_slice/floorplan.py --netlist $(SLICE_NETLIST) --lef $(SYNTH_LEF_FILES) \
	  --config flow/dmc_slice/config.mk --core $(SLICE_CORE) --out $(SLICE_WORK)/floorplan
	@mkdir -p $(SLICE_RESULTS)
	cp $(SLICE_NETLIST) $(SLICE_RESULTS)/1_2_yosys.v
	cp constraints/dmc_slice/flow.sdc $(SLICE_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan

# Placement: a first placement for the scan chains, then timing-driven global placement and its checks
$(SLICE_STAMPS)/gpl: $(SLICE_RESULTS)/2_floorplan.odb FORCE
	$(call content_stamp,$@,$(SLICE_RESULTS)/2_floorplan.odb flow/dmc_slice/scan_stitch.tcl \
	  flow/dmc_slice/check_place.tcl flow/dmc_slice/config.mk,)

$(SLICE_RESULTS)/3_3_place_gp.odb: $(SLICE_STAMPS)/gpl
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(SLICE_RESULTS)/3_place.odb: $(SLICE_RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Clock tree, with the banks on the register tree and timing repaired after it
$(SLICE_STAMPS)/cts: $(SLICE_RESULTS)/3_place.odb FORCE
	$(call content_stamp,$@,$(SLICE_RESULTS)/3_place.odb flow/dmc_slice/pre_cts.tcl flow/dmc_slice/post_cts.tcl \
	  flow/dmc_slice/route.mk $(SLICE_SDC_FILES),)

$(SLICE_RESULTS)/4_cts.odb: $(SLICE_STAMPS)/cts
	$(ORFS_ROUTE) do-4_1_cts do-4_cts

# Global route with its repairs, then detailed route with antenna repair and fill cells
$(SLICE_RESULTS)/5_1_grt.odb: $(SLICE_RESULTS)/4_cts.odb
	$(ORFS_ROUTE) do-5_1_grt

$(SLICE_RESULTS)/5_route.odb: $(SLICE_RESULTS)/5_1_grt.odb
	$(ORFS_ROUTE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Metal fill, the final database, netlist, DEF and parasitics, and the GDS
$(SLICE_RESULTS)/6_final.gds: $(SLICE_RESULTS)/5_route.odb
	$(ORFS_ROUTE) do-finish
	$(ORFS_ROUTE) do-gds

# Views for the checks and the sign-off tool
$(SLICE_RESULTS)/3_place.def: $(SLICE_RESULTS)/3_place.odb
	$(ORFS) run RUN_SCRIPT=$(abspath flow/write_def.tcl) RUN_LOG_NAME_STEM=write_def_place \
	  DEF_STAGE=3_place DEF_SDC=3_place.sdc

$(SLICE_RESULTS)/3_3_place_gp.def: $(SLICE_RESULTS)/3_3_place_gp.odb
	$(ORFS) run RUN_SCRIPT=$(abspath flow/write_def.tcl) RUN_LOG_NAME_STEM=write_def_gpl \
	  DEF_STAGE=3_3_place_gp DEF_SDC=2_floorplan.sdc

$(SLICE_RESULTS)/2_floorplan.def: $(SLICE_RESULTS)/2_floorplan.odb
	$(ORFS) run RUN_SCRIPT=$(abspath flow/write_def.tcl) RUN_LOG_NAME_STEM=write_def_floorplan \
	  DEF_STAGE=2_floorplan DEF_SDC=2_floorplan.sdc

$(SLICE_WORK)/reports/placed_timing.rpt: $(SLICE_RESULTS)/3_place.odb
	@mkdir -p $(dir $@)
	$(ORFS) run RUN_SCRIPT=$(abspath flow/dmc_slice/report_timing.tcl) RUN_LOG_NAME_STEM=placed_timing
	cp $(SLICE_WORK)/logs/asap7/dmc_slice/base/placed_timing.log $@

# Equivalence of the global-placement netlist with the RTL
$(SLICE_WORK)/equiv/passed: $(SLICE_RESULTS)/3_3_place_gp.def
	rm -f $@
	$(call prove_equivalent,dmc_slice,$(SLICE_RTL),$(SLICE_RESULTS)/3_3_place_gp.v,$(SLICE_WORK)/synth/stages,$(SLICE_WORK)/equiv,$(SLICE_THREADS))
	touch $@

FORCE:
