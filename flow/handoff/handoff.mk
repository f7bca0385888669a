# Hand-off views of the closed levels and of the slot offset ECO's levels, from the layouts and
# the sign-off runs of make signoff: GDS, LEF, Liberty at SS, TT and FF, the final netlist, SPEF
# per corner and SDC per mode, in build/handoff/closed and build/handoff/eco. None of them is
# committed.

HANDOFF_ROOT := build/handoff
HANDOFF_CORNERS := SS TT FF

# One session a mode and corner, and a timing model in a session of its own:
# $(call view_session,OUT_DIR,LEVEL,SDC_DIR,MODE,KIT_CORNER,VIEW,ODB,SPEF,SDC MODEL LEF,SLICE_VIEWS)
define view_session
VIEW_DESIGN=$(2) VIEW_MODE=$(4) VIEW_CORNER=$(6) VIEW_OUT=$(1)/$(2) VIEW_SDC_DIR=$(3) \
  VIEW_LIBS='$(call asap7_cells,$(5)) $(SLICE_BANK_LIB) $(if $(filter dmc_top,$(2)),$(10)/dmc_slice_$(6).lib)' \
  VIEW_ODB=$(7) VIEW_SPEF=$(8) VIEW_WRITE_SDC=$(word 1,$(9)) VIEW_WRITE_MODEL=$(word 2,$(9)) VIEW_WRITE_LEF=$(word 3,$(9)) \
  $(PNR_EXE) -threads 1 -no_init -exit flow/handoff/views.tcl > $(1)/$(2)/views_$(4)_$(6)$(if $(filter 1,$(word 2,$(9))),_model).log 2>&1 \
  || { tail -5 $(1)/$(2)/views_$(4)_$(6)$(if $(filter 1,$(word 2,$(9))),_model).log; exit 1; }
endef

# Every view of one run:
# $(call handoff_run,NAME,SLICE_RESULTS,TOP_RESULTS,SLICE_VIEWS,SLICE_RUN,TOP_RUN,SLICE_SDC_DIR,TOP_SDC_DIR)
define handoff_run
	@for run in $(5) $(6); do for corner in $(HANDOFF_CORNERS); do \
	  test -s $(SIGNOFF_OUT)/$$run/parasitics/$$corner.spef || \
	    { echo "handoff: no $$corner parasitics in $(SIGNOFF_OUT)/$$run; run make signoff first"; exit 1; }; \
	done; done
	@rm -rf $(HANDOFF_ROOT)/$(1); mkdir -p $(HANDOFF_ROOT)/$(1)/dmc_slice $(HANDOFF_ROOT)/$(1)/dmc_top
	cp $(2)/6_final.gds $(2)/6_final.v $(4)/dmc_slice.lef $(HANDOFF_ROOT)/$(1)/dmc_slice/
	cp $(4)/dmc_slice_slow.lib $(4)/dmc_slice_typical.lib $(4)/dmc_slice_fast.lib $(HANDOFF_ROOT)/$(1)/dmc_slice/
	cp $(3)/6_final.gds $(3)/6_final.v $(HANDOFF_ROOT)/$(1)/dmc_top/
	@for corner in $(HANDOFF_CORNERS); do \
	  cp $(SIGNOFF_OUT)/$(5)/parasitics/$$corner.spef $(HANDOFF_ROOT)/$(1)/dmc_slice/dmc_slice_$$corner.spef; \
	  cp $(SIGNOFF_OUT)/$(6)/parasitics/$$corner.spef $(HANDOFF_ROOT)/$(1)/dmc_top/dmc_top_$$corner.spef; \
	done
	$(call view_session,$(HANDOFF_ROOT)/$(1),dmc_slice,$(7),func,SS,slow,$(2)/6_final.odb,$(SIGNOFF_OUT)/$(5)/parasitics/SS.spef,1 0 0,$(4))
	$(call view_session,$(HANDOFF_ROOT)/$(1),dmc_slice,$(7),shift,SS,slow,$(2)/6_final.odb,$(SIGNOFF_OUT)/$(5)/parasitics/SS.spef,1 0 0,$(4))
	$(call view_session,$(HANDOFF_ROOT)/$(1),dmc_top,$(8),func,SS,slow,$(3)/6_final.odb,$(SIGNOFF_OUT)/$(6)/parasitics/SS.spef,1 0 1,$(4))
	$(call view_session,$(HANDOFF_ROOT)/$(1),dmc_top,$(8),func,SS,slow,$(3)/6_final.odb,$(SIGNOFF_OUT)/$(6)/parasitics/SS.spef,0 1 0,$(4))
	$(call view_session,$(HANDOFF_ROOT)/$(1),dmc_top,$(8),func,TT,typical,$(3)/6_final.odb,$(SIGNOFF_OUT)/$(6)/parasitics/TT.spef,0 1 0,$(4))
	$(call view_session,$(HANDOFF_ROOT)/$(1),dmc_top,$(8),func,FF,fast,$(3)/6_final.odb,$(SIGNOFF_OUT)/$(6)/parasitics/FF.spef,0 1 0,$(4))
	$(call view_session,$(HANDOFF_ROOT)/$(1),dmc_top,$(8),shift,SS,slow,$(3)/6_final.odb,$(SIGNOFF_OUT)/$(6)/parasitics/SS.spef,1 0 0,$(4))
	@ls -l $(HANDOFF_ROOT)/$(1)/dmc_slice $(HANDOFF_ROOT)/$(1)/dmc_top
endef

.PHONY: handoff handoff-closed handoff-eco
handoff: handoff-tables
	$(MAKE) --no-print-directory -j1 handoff-closed handoff-eco

handoff-closed:
	$(call handoff_run,closed,$(SLICE_RESULTS),$(TOP_RESULTS),$(SLICE_VIEWS),dmc_slice.full,dmc_top.full,constraints/dmc_slice,constraints/dmc_top)

handoff-eco:
	$(call handoff_run,eco,$(ECO_SLICE_RESULTS),$(ECO_TOP_RESULTS),$(ECO_SLICE_VIEWS),dmc_slice_eco.full,dmc_top_eco.full,constraints/dmc_slice_eco,constraints/dmc_top_eco)

# The slice's pin order and port budgets are committed in doc/generated; they must equal
# those of the layout and constraints at hand.
HANDOFF_TABLES := build/handoff/tables

.PHONY: handoff-tables
handoff-tables: $(SLICE_RESULTS)/6_final.def
	@mkdir -p $(HANDOFF_TABLES)
	python3 flow/handoff/slice_pins.py --def $(patsubst $(CURDIR)/%,%,$(SLICE_RESULTS))/6_final.def \
	  --out $(HANDOFF_TABLES)/dmc_slice_pins.csv
	@# The tables differ only in their header line, which names the DEF
	@if [ -s $(ECO_SLICE_RESULTS)/6_final.def ]; then \
	  python3 flow/handoff/slice_pins.py --def $(patsubst $(CURDIR)/%,%,$(ECO_SLICE_RESULTS))/6_final.def \
	    --out $(HANDOFF_TABLES)/dmc_slice_eco_pins.csv && \
	  tail -n +2 $(HANDOFF_TABLES)/dmc_slice_pins.csv > $(HANDOFF_TABLES)/closed_pins.body && \
	  tail -n +2 $(HANDOFF_TABLES)/dmc_slice_eco_pins.csv > $(HANDOFF_TABLES)/eco_pins.body && \
	  { cmp -s $(HANDOFF_TABLES)/eco_pins.body $(HANDOFF_TABLES)/closed_pins.body && \
	    echo "handoff-tables: the ECO slice's pins equal the closed slice's"; } || \
	  { echo "handoff-tables: the ECO slice's pins differ from the closed slice's"; exit 1; }; \
	else echo "handoff-tables: no ECO slice DEF ($(ECO_SLICE_RESULTS)/6_final.def); run make signoff first"; exit 1; fi
	python3 flow/handoff/slice_budgets.py --out $(HANDOFF_TABLES)/dmc_slice_budgets.csv
	@for table in dmc_slice_pins dmc_slice_budgets; do \
	  cmp -s $(HANDOFF_TABLES)/$$table.csv doc/generated/$$table.csv || \
	    { echo "doc/generated/$$table.csv differs from this layout's: copy $(HANDOFF_TABLES)/$$table.csv"; exit 1; }; \
	done
	@echo "handoff-tables: doc/generated matches"
