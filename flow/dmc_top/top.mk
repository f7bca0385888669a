# Top flow from synthesis through placement, with the hardened slice as a macro

ifndef SLICE_WORK
include flow/flow.mk
endif

TOP_THREADS ?= 4

TOP_WORK := $(abspath build/flow_top)
TOP_CONFIG := $(abspath flow/dmc_top/config.mk)
TOP_RESULTS := $(TOP_WORK)/results/asap7/dmc_top/base
TOP_LOGS := $(TOP_WORK)/logs/asap7/dmc_top/base
TOP_STAMPS := $(TOP_WORK)/stamps
TOP_NETLIST := $(TOP_WORK)/synth/dmc_top.v
SLICE_VIEWS := $(TOP_WORK)/slice

TOP_RTL := $(addprefix rtl/,dmc_sync.sv rst_sync.sv skid_buffer.sv dmc_clock_gate.sv cfg_cdc.sv cfg_bcast.sv \
  req_seq.sv rsp_capture.sv gather_node.sv out_gather.sv rec_gather.sv apb_regs.sv dmc_top.sv)
TOP_SDC_FILES := $(wildcard constraints/dmc_top/*.sdc)

# Cell views of one corner (SS, TT or FF) in the three thresholds the slice uses
asap7_cells = $(foreach vt,LVT RVT SLVT,$(addprefix $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_,\
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz))
SLICE_BANK_LIB := $(ASAP7_DIR)/lib/NLDM/fakeram_256x128.lib

# Slice views come from the latest stage that the slice flow has saved, or from SLICE_VIEW_STAGE.
SLICE_VIEW_STAGE ?= $(firstword $(foreach stage,6_final 4_cts 3_place,$(if $(wildcard $(SLICE_RESULTS)/$(stage).odb),$(stage))))
SLICE_VIEW_SPEF = $(if $(filter 6_final,$(SLICE_VIEW_STAGE)),$(wildcard $(SLICE_RESULTS)/6_final.spef))
SLICE_VIEW_CLOCKED = $(if $(filter 6_final 4_cts,$(SLICE_VIEW_STAGE)),1,0)

# $(call slice_view,CORNER,LIBS,LEF)
define slice_view
VIEW_CORNER=$(1) VIEW_LIBS='$(2)' VIEW_LEF='$(3)' VIEW_DIR=$(SLICE_VIEWS) VIEW_SDC=$(SLICE_VIEWS)/dmc_slice_views.sdc \
SLICE_ODB=$(SLICE_RESULTS)/$(SLICE_VIEW_STAGE).odb SLICE_SPEF='$(SLICE_VIEW_SPEF)' SLICE_CLOCKED=$(SLICE_VIEW_CLOCKED) \
PLATFORM_DIR=$(ASAP7_DIR) $(PNR_EXE) -threads $(TOP_THREADS) -exit flow/dmc_top/slice_views.tcl > $(SLICE_VIEWS)/views_$(1).log 2>&1 \
  || { tail -20 $(SLICE_VIEWS)/views_$(1).log; exit 1; }
endef

.PHONY: top-second-eco top-slice-views top-synth top-floorplan top-place top-def top-timing top-check top-early \
  top-cts top-grt top-route top-final

top-slice-views: $(SLICE_VIEWS)/dmc_slice.lef
top-synth: $(TOP_NETLIST)

# Slice abstract and timing views, one corner a session; the views' SDC drops the
# driving cell, which the model would otherwise count into every arc.
# Views already made stand while the slice flow has no database saved.
$(TOP_STAMPS)/slice_views: FORCE
ifeq ($(SLICE_VIEW_STAGE),)
	@test -f $@ || { echo "no slice database in $(SLICE_RESULTS) and no views made before"; exit 1; }
	@echo "slice_views: no slice database saved, keeping the views from $$(cat $(SLICE_VIEWS)/source.txt)"
else
	$(call content_stamp,$@,$(SLICE_RESULTS)/$(SLICE_VIEW_STAGE).odb $(SLICE_RESULTS)/$(SLICE_VIEW_STAGE).sdc \
	  flow/dmc_top/slice_views.tcl,$(SLICE_VIEW_STAGE))
endif

$(SLICE_VIEWS)/dmc_slice.lef: $(TOP_STAMPS)/slice_views
	@mkdir -p $(SLICE_VIEWS)
	grep -v '^set_driving_cell' $(SLICE_RESULTS)/$(SLICE_VIEW_STAGE).sdc > $(SLICE_VIEWS)/dmc_slice_views.sdc
	$(call slice_view,slow,$(call asap7_cells,SS) $(SLICE_BANK_LIB),$@)
	$(call slice_view,fast,$(call asap7_cells,FF) $(SLICE_BANK_LIB),)
	$(call slice_view,typical,$(call asap7_cells,TT) $(SLICE_BANK_LIB),)
	@echo "$(SLICE_VIEW_STAGE)" > $(SLICE_VIEWS)/source.txt

# Synthesis of the top's own logic: the slice is the cell of its slow view.
$(TOP_STAMPS)/synth: $(SLICE_VIEWS)/dmc_slice.lef FORCE
	$(call content_stamp,$@,$(TOP_RTL) $(TOP_SDC_FILES) $(SLICE_VIEWS)/dmc_slice_slow.lib tools/synth.tcl tools/tools.mk,$(TOP_RTL))

$(TOP_NETLIST): SYNTH_LIB_FILES = $(call asap7_cells,SS) $(SLICE_VIEWS)/dmc_slice_slow.lib
$(TOP_NETLIST): SYNTH_LEF_FILES = $(foreach vt,$(SLICE_VTS),$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(SLICE_VIEWS)/dmc_slice.lef
$(TOP_NETLIST): $(TOP_STAMPS)/synth
	@mkdir -p $(dir $@)
	$(call synthesize,dmc_top,$(TOP_RTL),constraints/dmc_top/flow.sdc,$(dir $@),$(TOP_THREADS))

# Flow scripts, run from the project root so that the constraints find their parts
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG) \
  WORK_HOME=$(TOP_WORK) TOP_NETLIST=$(TOP_NETLIST) SLICE_VIEWS=$(SLICE_VIEWS) NUM_CORES=$(TOP_THREADS) \
  DONT_USE_CELLS='$(SLICE_DONT_USE)'
TOP_LEFS = $(foreach vt,$(SLICE_VTS),$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(SLICE_VIEWS)/dmc_slice.lef
TOP_STRAPS = --m5-strap $(call top_setting,M5_STRAP_WIDTH) $(call top_setting,M5_STRAP_SPACING) \
  $(call top_setting,M5_STRAP_PITCH) $(call top_setting,M5_STRAP_OFFSET) \
  --m8-strap $(call top_setting,M8_STRAP_WIDTH) $(call top_setting,M8_STRAP_SPACING)
top_setting = $(shell sed -n 's/^export $(1) = //p' flow/dmc_top/config.mk)

top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb
top-def: $(TOP_RESULTS)/3_place.def $(TOP_RESULTS)/2_floorplan.def
top-timing: $(TOP_WORK)/reports/placed_timing.rpt
top-check: $(TOP_RESULTS)/3_place.def
	python3 flow/check_top_floorplan.py --placed $(TOP_RESULTS)/3_place.def --config $(TOP_CONFIG) \
	  --slice-lef $(SLICE_VIEWS)/dmc_slice.lef
top-early: $(TOP_RESULTS)/3_place.def
	signoff run signoff/dmc_top.toml --early $(TOP_RESULTS)/3_place.def

# Floorplan, scan swap, taps and power grid
$(TOP_STAMPS)/floorplan: $(TOP_NETLIST) FORCE
	$(call content_stamp,$@,$(TOP_NETLIST) $(SLICE_VIEWS)/dmc_slice.lef flow/dmc_top/floorplan.py flow/dmc_top/config.mk \
	  flow/dmc_top/pdn.tcl flow/dmc_top/tapcell.tcl flow/dmc_top/wire_rc.tcl flow/dmc_top/fitted_rc.tcl flow/dmc_slice/scan_swap.tcl $(TOP_SDC_FILES),$(SLICE_DONT_USE))

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_STAMPS)/floorplan
	python3 flow/dmc_top/floorplan.py --netlist $(TOP_NETLIST) --lef $(TOP_LEFS) --out $(TOP_WORK)/floorplan $(TOP_STRAPS)
	@mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp constraints/dmc_top/flow.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS) do-1_synth do-floorplan

# Placement: a first placement for the scan chains, then timing-driven global placement and its checks
$(TOP_STAMPS)/gpl: $(TOP_RESULTS)/2_floorplan.odb FORCE
	$(call content_stamp,$@,$(TOP_RESULTS)/2_floorplan.odb flow/dmc_top/scan_stitch.tcl flow/dmc_top/functional_view.tcl \
	  flow/dmc_top/check_place.tcl flow/dmc_top/repair_place.tcl flow/dmc_top/repair_legal.tcl flow/dmc_top/config.mk,)

$(TOP_RESULTS)/3_3_place_gp.odb: $(TOP_STAMPS)/gpl
	$(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/3_3_place_gp.odb
	$(TOP_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Clock tree, global route, detailed route, fill and GDS with the slice's GDS merged
TOP_ORFS_ROUTE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/dmc_top/route.mk) \
  WORK_HOME=$(TOP_WORK) TOP_NETLIST=$(TOP_NETLIST) SLICE_VIEWS=$(SLICE_VIEWS) NUM_CORES=$(TOP_THREADS) \
  DONT_USE_CELLS='$(SLICE_DONT_USE)' SLICE_GDS=$(SLICE_RESULTS)/6_final.gds

top-cts: $(TOP_RESULTS)/4_cts.odb
top-grt: $(TOP_RESULTS)/5_1_grt.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-final: $(TOP_RESULTS)/6_final.gds

$(TOP_STAMPS)/cts: $(TOP_RESULTS)/3_place.odb FORCE
	$(call content_stamp,$@,$(TOP_RESULTS)/3_place.odb flow/dmc_top/pre_cts.tcl flow/dmc_top/post_cts.tcl flow/dmc_top/port_hold.tcl flow/dmc_top/post_grt.tcl \
	  flow/dmc_top/route.mk $(TOP_SDC_FILES),)

$(TOP_RESULTS)/4_cts.odb: $(TOP_STAMPS)/cts
	$(TOP_ORFS_ROUTE) do-4_1_cts do-4_cts

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb
	$(TOP_ORFS_ROUTE) do-5_1_grt

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_ORFS_ROUTE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# ECO: sign-off's timing of the routed layout gives the parasitics on which eco.tcl picks
# the nets to widen; the ECO starts again from the routed database with its fillers.
# The timing run ends in FAIL while misses remain, so only its parasitics are required.
TOP_PRE_ECO := $(TOP_WORK)/pre_eco
# A second repair, eco_signoff.tcl, is timed on sign-off's parasitics of the repaired layout.
TOP_SECOND_ECO := $(TOP_WORK)/second_eco
ECO_SIGNOFF_ROUNDS := 1 2 3 4

$(TOP_STAMPS)/eco: $(TOP_RESULTS)/5_route.odb FORCE
	$(call content_stamp,$@,flow/dmc_top/eco.tcl flow/dmc_top/eco_signoff.tcl flow/dmc_top/eco.mk tools/routed_repair.tcl,)

$(TOP_RESULTS)/6_final.gds: $(TOP_STAMPS)/eco $(SLICE_RESULTS)/6_final.gds
	$(TOP_ORFS_ROUTE) do-5_route do-5_route.sdc do-finish
	signoff run signoff/dmc_top.toml --only slack,electrical -j $(TOP_THREADS) --out $(TOP_PRE_ECO) > $(TOP_WORK)/pre_eco.log 2>&1 || true
	@test -s $(TOP_PRE_ECO)/parasitics/SS.spef || { tail -20 $(TOP_WORK)/pre_eco.log; exit 1; }
	@grep -E '^(PASS|FAIL|ERROR)' $(TOP_WORK)/pre_eco.log
	$(TOP_ORFS_ROUTE) run RUN_SCRIPT=$(abspath flow/dmc_top/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco ECO_SPEF=$(TOP_PRE_ECO)/parasitics/SS.spef
	cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_4_eco.odb
	$(MAKE) --no-print-directory top-second-eco
	$(TOP_ORFS_ROUTE) do-gds

# The second repair alone, from the first one's database. It runs in rounds, each on
# sign-off's parasitics of the round before: the first round's new nets are timed on estimates.
top-second-eco:
	cp $(TOP_RESULTS)/5_4_eco.odb $(TOP_RESULTS)/5_route.odb
	$(TOP_ORFS_ROUTE) do-finish
	@mkdir -p $(TOP_SECOND_ECO)
	@for round in $(ECO_SIGNOFF_ROUNDS); do \
	  out=$(TOP_SECOND_ECO)/round$$round; \
	  echo "second repair, round $$round"; \
	  signoff run signoff/dmc_top.toml --only slack -j $(TOP_THREADS) --out $$out > $$out.log 2>&1; \
	  test -s $$out/parasitics/SS.spef -a -s $$out/parasitics/FF.spef || { tail -20 $$out.log; exit 1; }; \
	  grep -E '^(PASS|FAIL|ERROR)' $$out.log; \
	  $(TOP_ORFS_ROUTE) run RUN_SCRIPT=$(abspath flow/dmc_top/eco_signoff.tcl) RUN_LOG_NAME_STEM=5_5_eco_signoff_$$round \
	    ECO_SPEF_SLOW=$$out/parasitics/SS.spef ECO_SPEF_FAST=$$out/parasitics/FF.spef || exit 1; \
	  $(TOP_ORFS_ROUTE) do-finish || exit 1; \
	done

# Views for the checks and the sign-off tool
$(TOP_RESULTS)/3_place.def: $(TOP_RESULTS)/3_place.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/write_def.tcl) RUN_LOG_NAME_STEM=write_def_place \
	  DEF_STAGE=3_place DEF_SDC=3_place.sdc

$(TOP_RESULTS)/2_floorplan.def: $(TOP_RESULTS)/2_floorplan.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/write_def.tcl) RUN_LOG_NAME_STEM=write_def_floorplan \
	  DEF_STAGE=2_floorplan DEF_SDC=2_floorplan.sdc

$(TOP_WORK)/reports/placed_timing.rpt: $(TOP_RESULTS)/3_place.odb flow/dmc_top/report_timing.tcl
	@mkdir -p $(dir $@)
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/dmc_top/report_timing.tcl) RUN_LOG_NAME_STEM=placed_timing
	cp $(TOP_LOGS)/placed_timing.log $@
