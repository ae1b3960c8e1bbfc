# Hand-off views of both levels, from the final layouts that tile-eco and top-final leave
#
# The top Makefile runs this file as a make of its own (make handoff, make check-handoff), so that
# the final layouts are plain inputs here: a missing one stops the run, and none is rebuilt.

BUILD ?= build
include tools/tools.mk
include flow/top/config.mk

.DELETE_ON_ERROR:
.PHONY: handoff check-handoff

HANDOFF := $(BUILD)/handoff
HANDOFF_LOGS := $(BUILD)/handoff_logs
HANDOFF_THREADS := 2
HANDOFF_LEVELS := tdr_tile tdr_top
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift

# Kit views, every flavour at each corner
HANDOFF_KIT_LEFS := $(TOP_TECH_LEF) $(TOP_CELL_LEF) $(TOP_LVT_CELL_LEF) $(TOP_SLVT_CELL_LEF)
HANDOFF_KIT_slow := SS
HANDOFF_KIT_typical := TT
HANDOFF_KIT_fast := FF
# $(call handoff_kit_libs,CORNER)
handoff_kit_libs = $(foreach vt,RVT LVT SLVT,$(foreach group,AO OA SIMPLE,$(TOP_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(HANDOFF_KIT_$(1))_nldm_211120.lib.gz) \
  $(TOP_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(HANDOFF_KIT_$(1))_nldm_220122.lib.gz $(TOP_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(HANDOFF_KIT_$(1))_nldm_220123.lib)

# Final layouts, and the tile's views that the top was built with
HANDOFF_TILE_DEF := $(BUILD)/tile/eco/tdr_tile.def
HANDOFF_TILE_SPEF := $(BUILD)/tile/eco/rcx/tdr_tile.spef
HANDOFF_TOP_LEFS := $(HANDOFF_KIT_LEFS) $(TOP_TILE_LEF)

HANDOFF_VIEWS := $(HANDOFF)/README.txt $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF)/$(level),.gds .lef .v _pg.v .spef \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc)))

# Runs a script of the router and shows the end of its log where it fails
# $(call handoff_layout,SCRIPT,LOG)
handoff_layout = $(call layout_script,$(1),$(2),$(HANDOFF_THREADS)) || { tail -20 $(2); exit 1; }

handoff: $(HANDOFF_VIEWS)
	$(handoff_check)

$(HANDOFF)/README.txt: flow/handoff/README.txt
	mkdir -p $(@D)
	cp $< $@

# GDS: the top's already holds the tiles' own layout
$(HANDOFF)/tdr_tile.gds: $(TOP_TILE_GDS)
	mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/tdr_top.gds: $(TOP_FINAL_GDS)
	mkdir -p $(@D)
	cp $< $@

# The tile's abstract and timing models, as the top was built with them
$(HANDOFF)/tdr_tile.lef: $(TOP_TILE_LEF)
	mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/tdr_tile_%.lib: $(TOP_TILE_VIEWS)/tdr_tile_%.lib
	mkdir -p $(@D)
	cp $< $@

# Netlists of both levels, and the top's abstract with its M9 straps as supply pins
$(HANDOFF)/tdr_tile.v $(HANDOFF)/tdr_tile_pg.v &: $(HANDOFF_TILE_DEF) flow/handoff/layout.tcl
	mkdir -p $(HANDOFF) $(HANDOFF_LOGS)
	HANDOFF_LEFS="$(HANDOFF_KIT_LEFS)" HANDOFF_DEF=$(HANDOFF_TILE_DEF) \
	  HANDOFF_VERILOG=$(HANDOFF)/tdr_tile.v HANDOFF_PG_VERILOG=$(HANDOFF)/tdr_tile_pg.v \
	  $(call handoff_layout,flow/handoff/layout.tcl,$(HANDOFF_LOGS)/tdr_tile_layout.log)
$(HANDOFF)/tdr_top.v $(HANDOFF)/tdr_top_pg.v $(HANDOFF)/tdr_top.lef &: $(TOP_FINAL_DEF) $(TOP_TILE_LEF) flow/handoff/layout.tcl
	mkdir -p $(HANDOFF) $(HANDOFF_LOGS)
	HANDOFF_LEFS="$(HANDOFF_TOP_LEFS)" HANDOFF_DEF=$(TOP_FINAL_DEF) \
	  HANDOFF_VERILOG=$(HANDOFF)/tdr_top.v HANDOFF_PG_VERILOG=$(HANDOFF)/tdr_top_pg.v \
	  HANDOFF_LEF=$(HANDOFF)/tdr_top.lef HANDOFF_SUPPLY_LAYER=M9 \
	  $(call handoff_layout,flow/handoff/layout.tcl,$(HANDOFF_LOGS)/tdr_top_layout.log)

# Parasitics from OpenROAD's extractor, as sign-off extracts them. The kit has one set of rules, so
# one SPEF a level serves every corner.
$(HANDOFF)/tdr_tile.spef: $(HANDOFF_TILE_SPEF)
	mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/tdr_top.spef: $(TOP_FINAL_DEF) $(TOP_TILE_LEF) flow/common/extract.tcl
	mkdir -p $(@D) $(HANDOFF_LOGS)
	EXTRACT_DEF=$(TOP_FINAL_DEF) EXTRACT_SPEF=$@ EXTRACT_PLATFORM_DIR=$(TOP_PLATFORM_DIR) EXTRACT_LEFS="$(HANDOFF_TOP_LEFS)" \
	  openroad -no_splash -no_init -threads 1 -exit flow/common/extract.tcl > $(HANDOFF_LOGS)/tdr_top_extract.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/tdr_top_extract.log; exit 1; }

# The top's timing models, each corner in a session of its own, with the tiles by their own models.
# As for the tile's, the SDC leaves out set_driving_cell, which the model would count into every arc.
$(HANDOFF_LOGS)/tdr_top_model.sdc: $(TOP_SDC)
	mkdir -p $(@D)
	sed '/set_driving_cell/d' $< > $@
$(HANDOFF)/tdr_top_%.lib: $(TOP_FINAL_DEF) $(HANDOFF)/tdr_top.spef $(HANDOFF)/tdr_tile_%.lib $(HANDOFF_LOGS)/tdr_top_model.sdc \
    flow/handoff/timing_model.tcl
	mkdir -p $(HANDOFF_LOGS)
	HANDOFF_LEFS="$(HANDOFF_TOP_LEFS)" HANDOFF_LIBS="$(call handoff_kit_libs,$*) $(HANDOFF)/tdr_tile_$*.lib" \
	  HANDOFF_DEF=$(TOP_FINAL_DEF) HANDOFF_SDC=$(HANDOFF_LOGS)/tdr_top_model.sdc HANDOFF_SPEF=$(HANDOFF)/tdr_top.spef \
	  HANDOFF_LIBRARY=tdr_top_$* HANDOFF_LIB=$@ \
	  $(call handoff_layout,flow/handoff/timing_model.tcl,$(HANDOFF_LOGS)/tdr_top_model_$*.log)

# Constraints of each mode, as sign-off reads them, with the port budgets' reference registers named
# $(call handoff_constraints,LEVEL,MODE,LEFS,LIBERTY BEYOND THE KIT'S, with CORNER for the corner's name)
define handoff_constraints
$(HANDOFF)/$(1)_$(2).sdc: constraints/$(1)_$(2).sdc $(HANDOFF)/$(1).v $(HANDOFF)/$(1).spef $(3) \
    $(foreach corner,$(HANDOFF_CORNERS),$(subst CORNER,$(corner),$(4))) flow/handoff/constraints.tcl
	mkdir -p $(HANDOFF_LOGS)
	HANDOFF_LEFS="$(3)" HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
	  $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIBS_$(corner)="$(call handoff_kit_libs,$(corner)) $(subst CORNER,$(corner),$(4))") \
	  HANDOFF_VERILOG=$(HANDOFF)/$(1).v HANDOFF_SPEF=$(HANDOFF)/$(1).spef HANDOFF_TOP=$(1) HANDOFF_MODE=$(2) \
	  HANDOFF_PROJECT_SDC=constraints/$(1)_$(2).sdc HANDOFF_SDC=$$@ \
	  openroad -no_splash -no_init -threads $(HANDOFF_THREADS) -exit flow/handoff/constraints.tcl \
	  > $(HANDOFF_LOGS)/$(1)_$(2)_sdc.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/$(1)_$(2)_sdc.log; exit 1; }
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_constraints,tdr_tile,$(mode),$(HANDOFF_KIT_LEFS),)))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_constraints,tdr_top,$(mode),$(HANDOFF_KIT_LEFS) $(HANDOFF)/tdr_tile.lef,$(HANDOFF)/tdr_tile_CORNER.lib)))

# Read-back, as chip integration reads the views: the folder's files, abstracts and Liberty first,
# then each level timed in each mode at one corner. Every run goes ahead when one before it fails,
# and the check fails if any did.
HANDOFF_CHECK_VIEWS ?= $(HANDOFF)
HANDOFF_CHECK_LOGS := $(HANDOFF_LOGS)/check
HANDOFF_CHECK_RUNS := tdr_tile:func:slow tdr_tile:shift:fast tdr_top:func:slow tdr_top:shift:fast
handoff_check_run = CHECK_VIEWS=$(HANDOFF_CHECK_VIEWS) CHECK_KIT_LEFS="$(HANDOFF_KIT_LEFS)" $(2) \
  openroad -no_splash -no_init -threads $(HANDOFF_THREADS) -exit scripts/check_handoff.tcl > $(1) 2>&1 || failed=1; \
  grep -E '^(ok|FAIL|PASS)' $(1) || tail -3 $(1);
# $(call handoff_check_timing,LEVEL,MODE,CORNER)
handoff_check_timing = $(call handoff_check_run,$(HANDOFF_CHECK_LOGS)/$(1)_$(2)_$(3).log,CHECK_STEP=timing \
  CHECK_LEVEL=$(1) CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_KIT_LIBS="$(call handoff_kit_libs,$(3))" \
  CHECK_REPORT=$(HANDOFF_CHECK_LOGS)/$(1)_$(2)_$(3).rpt)
define handoff_check
	@mkdir -p $(HANDOFF_CHECK_LOGS)
	@failed=0; \
	$(call handoff_check_run,$(HANDOFF_CHECK_LOGS)/views.log,CHECK_STEP=views) \
	$(foreach run,$(HANDOFF_CHECK_RUNS),$(call handoff_check_timing,$(word 1,$(subst :, ,$(run))),$(word 2,$(subst :, ,$(run))),$(word 3,$(subst :, ,$(run))))) \
	test $$failed = 0
endef

check-handoff:
	$(handoff_check)
