# Hand-off views of the closed levels, from the layouts and the sign-off runs of make signoff:
# GDS, LEF, Liberty at SS, TT and FF, the final netlist, SPEF per corner and SDC per mode.
# None of them is committed.

HANDOFF_DIR := build/handoff/closed
HANDOFF_CORNERS := SS TT FF

# One session a mode and corner: $(call view_session,LEVEL,MODE,KIT_CORNER,VIEW,ODB,SPEF,SDC MODEL LEF)
define view_session
VIEW_DESIGN=$(1) VIEW_MODE=$(2) VIEW_CORNER=$(4) VIEW_OUT=$(HANDOFF_DIR)/$(1) \
  VIEW_LIBS='$(call asap7_cells,$(3)) $(SLICE_BANK_LIB) $(if $(filter dmc_top,$(1)),$(SLICE_VIEWS)/dmc_slice_$(4).lib)' \
  VIEW_ODB=$(5) VIEW_SPEF=$(6) VIEW_WRITE_SDC=$(word 1,$(7)) VIEW_WRITE_MODEL=$(word 2,$(7)) VIEW_WRITE_LEF=$(word 3,$(7)) \
  $(PNR_EXE) -threads 1 -no_init -exit flow/handoff/views.tcl > $(HANDOFF_DIR)/$(1)/views_$(2)_$(4).log 2>&1 \
  || { tail -5 $(HANDOFF_DIR)/$(1)/views_$(2)_$(4).log; exit 1; }
endef

.PHONY: handoff
handoff: handoff-tables
	@for level in dmc_slice dmc_top; do \
	  for corner in $(HANDOFF_CORNERS); do \
	    test -s $(SIGNOFF_OUT)/$$level.full/parasitics/$$corner.spef || \
	      { echo "handoff: no $$corner parasitics in $(SIGNOFF_OUT)/$$level.full; run make signoff first"; exit 1; }; \
	  done; \
	done
	@rm -rf $(HANDOFF_DIR); mkdir -p $(HANDOFF_DIR)/dmc_slice $(HANDOFF_DIR)/dmc_top
	cp $(SLICE_RESULTS)/6_final.gds $(SLICE_RESULTS)/6_final.v $(SLICE_VIEWS)/dmc_slice.lef $(HANDOFF_DIR)/dmc_slice/
	cp $(SLICE_VIEWS)/dmc_slice_slow.lib $(SLICE_VIEWS)/dmc_slice_typical.lib $(SLICE_VIEWS)/dmc_slice_fast.lib $(HANDOFF_DIR)/dmc_slice/
	cp $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.v $(HANDOFF_DIR)/dmc_top/
	@for level in dmc_slice dmc_top; do for corner in $(HANDOFF_CORNERS); do \
	  cp $(SIGNOFF_OUT)/$$level.full/parasitics/$$corner.spef $(HANDOFF_DIR)/$$level/$${level}_$$corner.spef; \
	done; done
	$(call view_session,dmc_slice,func,SS,slow,$(SLICE_RESULTS)/6_final.odb,$(SIGNOFF_OUT)/dmc_slice.full/parasitics/SS.spef,1 0 0)
	$(call view_session,dmc_slice,shift,SS,slow,$(SLICE_RESULTS)/6_final.odb,$(SIGNOFF_OUT)/dmc_slice.full/parasitics/SS.spef,1 0 0)
	$(call view_session,dmc_top,func,SS,slow,$(TOP_RESULTS)/6_final.odb,$(SIGNOFF_OUT)/dmc_top.full/parasitics/SS.spef,1 1 1)
	$(call view_session,dmc_top,func,TT,typical,$(TOP_RESULTS)/6_final.odb,$(SIGNOFF_OUT)/dmc_top.full/parasitics/TT.spef,0 1 0)
	$(call view_session,dmc_top,func,FF,fast,$(TOP_RESULTS)/6_final.odb,$(SIGNOFF_OUT)/dmc_top.full/parasitics/FF.spef,0 1 0)
	$(call view_session,dmc_top,shift,SS,slow,$(TOP_RESULTS)/6_final.odb,$(SIGNOFF_OUT)/dmc_top.full/parasitics/SS.spef,1 0 0)
	@ls -l $(HANDOFF_DIR)/dmc_slice $(HANDOFF_DIR)/dmc_top

# The slice's pin order and port budgets are committed in doc/generated; they must equal
# those of the layout and constraints at hand.
HANDOFF_TABLES := build/handoff/tables

.PHONY: handoff-tables
handoff-tables: $(SLICE_RESULTS)/6_final.def
	@mkdir -p $(HANDOFF_TABLES)
	python3 flow/handoff/slice_pins.py --def $(patsubst $(CURDIR)/%,%,$(SLICE_RESULTS))/6_final.def \
	  --out $(HANDOFF_TABLES)/dmc_slice_pins.csv
	python3 flow/handoff/slice_budgets.py --out $(HANDOFF_TABLES)/dmc_slice_budgets.csv
	@for table in dmc_slice_pins dmc_slice_budgets; do \
	  cmp -s $(HANDOFF_TABLES)/$$table.csv doc/generated/$$table.csv || \
	    { echo "doc/generated/$$table.csv differs from this layout's: copy $(HANDOFF_TABLES)/$$table.csv"; exit 1; }; \
	done
	@echo "handoff-tables: doc/generated matches"
