# tdr_tile: synthesis, layout and the checks that CI runs on the placed tile

TILE_BUILD := $(BUILD)/tile
TILE_DESIGN ?= designs/tdr_tile.json
TILE_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(TILE_DESIGN)'))['files']))")
TILE_THREADS := 8
TILE_SDC := constraints/tdr_tile_func.sdc
TILE_SIGNOFF ?= signoff/tdr_tile.toml

# Slow-corner libraries of the three flavours; RVT first, as it sets the units
TILE_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
TILE_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(TILE_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz)) $(TILE_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

# Plain flip-flops must have a scan twin (DFFHQNx1 to x3 become SDFHx1 to x3), so the one with Q,
# the falling-edge, set-reset and latch cells stay out. The weak x1p and xp cells crowd the rows.
TILE_SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASR* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
TILE_FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*

# Synthesis
TILE_SYNTH := $(TILE_BUILD)/synth
TILE_NETLIST := $(TILE_SYNTH)/tdr_tile.v

$(TILE_NETLIST): $(TILE_DESIGN) $(TILE_FILES) $(TILE_SDC) tools/synth.tcl
	rm -rf $(TILE_SYNTH)
	mkdir -p $(TILE_SYNTH)
	$(call synthesize,tdr_tile,$(TILE_SYNTH),$(TILE_SDC),$(TILE_THREADS),$(TILE_LIBS),$(TILE_SYNTH_DONT_USE),$(TILE_FILES))

# Layout through OpenROAD-flow-scripts. Each stage is redone when its input or its own script changes;
# the flow's synthesis is skipped, as the netlist above stands in for it.
TILE_WORK := $(abspath $(TILE_BUILD))
TILE_RESULTS := $(TILE_WORK)/results/asap7/tdr_tile/base
TILE_LOGS := $(TILE_WORK)/logs/asap7/tdr_tile/base
TILE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/tile/config.mk) WORK_HOME=$(TILE_WORK) NUM_CORES=$(TILE_THREADS) \
  DONT_USE_CELLS="$(TILE_FLOW_DONT_USE)" $(LAYOUT_FLOW_ARGS) \
  -o $(TILE_RESULTS)/1_2_yosys.v -o $(TILE_RESULTS)/1_2_yosys.sdc

$(TILE_RESULTS)/1_2_yosys.v: $(TILE_NETLIST)
	mkdir -p $(TILE_RESULTS)
	cp $(TILE_NETLIST) $@
	cp $(TILE_SDC) $(TILE_RESULTS)/1_2_yosys.sdc

$(TILE_RESULTS)/1_synth.odb: $(TILE_RESULTS)/1_2_yosys.v
	$(TILE_FLOW) do-1_synth

$(TILE_RESULTS)/2_floorplan.odb: $(TILE_RESULTS)/1_synth.odb flow/tile/config.mk flow/tile/pins.tcl flow/tile/floorplan.tcl flow/tile/scan_swap.tcl flow/tile/pdn.tcl
	$(TILE_FLOW) do-floorplan

$(TILE_RESULTS)/3_place.odb: $(TILE_RESULTS)/2_floorplan.odb flow/tile/port_buffers.tcl flow/tile/padding.tcl flow/tile/scan_stitch.tcl flow/tile/place.tcl flow/tile/port_buffers_again.tcl flow/common/scan_order.tcl
	$(TILE_FLOW) do-place

$(TILE_RESULTS)/4_cts.odb: $(TILE_RESULTS)/3_place.odb flow/tile/cts_wires.tcl flow/tile/cts.tcl flow/tile/port_buffers_again.tcl
	$(TILE_FLOW) do-cts

$(TILE_RESULTS)/5_route.odb: $(TILE_RESULTS)/4_cts.odb
	$(TILE_FLOW) do-route

$(TILE_RESULTS)/6_final.odb: $(TILE_RESULTS)/5_route.odb
	$(TILE_FLOW) do-finish

$(TILE_RESULTS)/6_final.gds: $(TILE_RESULTS)/6_final.odb
	$(TILE_FLOW) do-gds

# Floorplan and placement as DEF, with the placed netlists for the equivalence check
TILE_FLOORPLAN := $(TILE_BUILD)/floorplan
TILE_PLACED := $(TILE_BUILD)/place

$(TILE_FLOORPLAN)/tdr_tile.def: $(TILE_RESULTS)/2_floorplan.odb flow/tile/export.tcl
	mkdir -p $(TILE_FLOORPLAN)
	TILE_ODB=$< TILE_DEF=$@ $(call layout_script,flow/tile/export.tcl,$(TILE_FLOORPLAN)/export.log,$(TILE_THREADS))

$(TILE_PLACED)/tdr_tile.def: $(TILE_RESULTS)/3_place.odb flow/tile/export.tcl
	mkdir -p $(TILE_PLACED)
	TILE_ODB=$< TILE_DEF=$@ TILE_VERILOG=$(TILE_PLACED)/tdr_tile.v \
	  $(call layout_script,flow/tile/export.tcl,$(TILE_PLACED)/export.log,$(TILE_THREADS))

# Routed tile for sign-off: DEF, as OpenROAD reads no database of the router, and the merged GDS
TILE_FINAL := $(TILE_BUILD)/final
$(TILE_FINAL)/tdr_tile.def: $(TILE_RESULTS)/6_final.gds
	mkdir -p $(TILE_FINAL)
	cp $(TILE_RESULTS)/6_final.def $@
	cp $(TILE_RESULTS)/6_final.gds $(TILE_FINAL)/tdr_tile.gds

# Views for the top, each corner's timing model in a session of its own, as a session with several
# corners gives every model the slow clock-to-output. The set_driving_cell lines are left out, since
# the model would count the port driver into every arc.
# The parasitics come from OpenROAD's extractor, which sign-off uses; the router's own extraction
# read the tile's clock arrivals earlier.
TILE_PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
TILE_EXTRACT_LEFS := $(TILE_PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(TILE_PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
# $(call tile_extract,DEF,SPEF)
tile_extract = EXTRACT_DEF=$(1) EXTRACT_SPEF=$(2) EXTRACT_PLATFORM_DIR=$(TILE_PLATFORM_DIR) EXTRACT_LEFS="$(TILE_EXTRACT_LEFS)" \
  openroad -no_splash -no_init -threads 1 -exit flow/common/extract.tcl > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }

TILE_VIEWS := $(TILE_BUILD)/views
TILE_CORNERS := slow typical fast
TILE_CORNER_LIBS_slow = $(TILE_LIBS)
TILE_CORNER_LIBS_typical = $(subst _SS_,_TT_,$(TILE_LIBS))
TILE_CORNER_LIBS_fast = $(subst _SS_,_FF_,$(TILE_LIBS))

# The register that sign-off takes as the mean clock arrival at each corner of a routed tile, which
# the router's own timer may not take; the ECO and the final timing time the ports from it
# $(call tile_port_reference,DEF,SPEF,DIR)
tile_port_reference = $(foreach corner,$(TILE_CORNERS),$(call port_reference,$(TILE_EXTRACT_LEFS), \
  $(TILE_CORNER_LIBS_$(corner)),$(1),$(2),$(TILE_SDC),$(corner),$(3)/$(corner).txt,$(TILE_ECO_THREADS)) &&) true
$(TILE_BUILD)/rcx/tdr_tile.spef: $(TILE_RESULTS)/6_final.odb flow/common/extract.tcl
	mkdir -p $(@D)
	$(call tile_extract,$(TILE_RESULTS)/6_final.def,$@)

$(TILE_VIEWS)/tdr_tile.lef: $(TILE_RESULTS)/6_final.odb $(TILE_BUILD)/rcx/tdr_tile.spef flow/tile/views.tcl $(TILE_SDC)
	rm -rf $(TILE_VIEWS)
	mkdir -p $(TILE_VIEWS)
	sed '/set_driving_cell/d' $(TILE_SDC) > $(TILE_VIEWS)/tdr_tile_views.sdc
	$(foreach corner,$(TILE_CORNERS),TILE_ODB=$< TILE_CORNER=$(corner) TILE_CORNER_LIBS="$(TILE_CORNER_LIBS_$(corner))" \
	  TILE_VIEW_SDC=$(TILE_VIEWS)/tdr_tile_views.sdc TILE_VIEWS=$(TILE_VIEWS) TILE_VIEW_SPEF=$(TILE_BUILD)/rcx/tdr_tile.spef \
	  $(call layout_script,flow/tile/views.tcl,$(TILE_VIEWS)/views_$(corner).log,$(TILE_THREADS)) &&) true
	for corner in $(TILE_CORNERS); do test -s $(TILE_VIEWS)/tdr_tile_$$corner.lib && test -s $(TILE_VIEWS)/tdr_tile_$$corner.spef || exit 1; done

# Timing of the routed tile at each corner, on the views' parasitics
$(TILE_VIEWS)/timing.log: $(TILE_VIEWS)/tdr_tile.lef flow/tile/timing_final.tcl
	$(foreach corner,$(TILE_CORNERS),TILE_ODB=$(TILE_RESULTS)/6_final.odb TILE_CORNER=$(corner) TILE_CORNER_LIBS="$(TILE_CORNER_LIBS_$(corner))" \
	  TILE_SDC=$(TILE_SDC) TILE_SPEF=$(TILE_VIEWS)/tdr_tile_$(corner).spef TILE_REPORT=$(TILE_VIEWS)/timing_$(corner).rpt \
	  $(call layout_script,flow/tile/timing_final.tcl,$(TILE_VIEWS)/timing_$(corner).log,$(TILE_THREADS)) &&) true
	grep -h '^Corner' $(foreach corner,$(TILE_CORNERS),$(TILE_VIEWS)/timing_$(corner).log) > $@

# Hold repair on a routed tile at all three corners, its own views and timing after it. The source
# database and its parasitics (one SPEF a corner, %s for the corner's name) can name any routed tile.
TILE_ECO := $(TILE_BUILD)/eco
TILE_ECO_SOURCE ?= $(TILE_RESULTS)/6_final.odb
TILE_ECO_HOLD_MARGIN ?= 4
TILE_ECO_DELAY_CELL ?= BUFx2_ASAP7_75t_R
TILE_ECO_CARRY_CELL ?= BUFx2_ASAP7_75t_SL
# The final extraction has read up to 2 ps from the repair's own estimate, in either direction
TILE_ECO_LAST_CELL_HOLD ?= 2.0
TILE_ECO_THREADS := 4
TILE_ECO_FILL_CELLS := $(foreach vt,R L SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))
TILE_ECO_LAYERS = $(foreach name,MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER,$(name)=$(shell sed -n 's/^export $(name) = //p' flow/tile/config.mk))

# One pass a corner, typical first and slow last, in two rounds: the second takes up what the first
# left at the fast and typical corners. The setup margins of those passes keep room for the slow
# corner, where port paths take about twice as long.
TILE_ECO_SETUP_MARGIN_fast := 100
TILE_ECO_SETUP_MARGIN_typical := 80
TILE_ECO_SETUP_MARGIN_slow := 5
TILE_ECO_CARRY_slow := typical fast
tile_eco_corner = $(patsubst %1,%,$(patsubst %2,%,$(1)))
TILE_ECO_REFERENCE := $(TILE_ECO)/reference
$(TILE_ECO_REFERENCE)/passed: $(TILE_ECO_SOURCE) $(TILE_BUILD)/rcx/tdr_tile.spef flow/common/port_reference.tcl $(TILE_SDC)
	mkdir -p $(@D)
	$(call tile_port_reference,$(TILE_RESULTS)/6_final.def,$(TILE_BUILD)/rcx/tdr_tile.spef,$(@D))
	touch $@
define tile_eco_pass
$(TILE_ECO)/$(1).odb: $(if $(filter typical1,$(1)),$(TILE_ECO_SOURCE) $(TILE_ECO_REFERENCE)/passed,$(TILE_ECO)/$(2).odb) flow/tile/eco_hold.tcl $(TILE_SDC)
	mkdir -p $(TILE_ECO)
	TILE_PORT_REFERENCE='$$(shell cat $(TILE_ECO_REFERENCE)/$(call tile_eco_corner,$(1)).txt)' \
	  TILE_ECO_CORNER=$(call tile_eco_corner,$(1)) TILE_ECO_LIBS="$(TILE_CORNER_LIBS_$(call tile_eco_corner,$(1)))" \
	  TILE_ECO_SOURCE=$$< TILE_ECO_OUTPUT=$$@ TILE_SDC=$(TILE_SDC) TILE_ECO_DIR=$(TILE_ECO) \
	  TILE_ECO_HOLD_MARGIN=$(TILE_ECO_HOLD_MARGIN) TILE_ECO_SETUP_MARGIN=$(TILE_ECO_SETUP_MARGIN_$(call tile_eco_corner,$(1))) \
	  TILE_ECO_DELAY_CELL=$(TILE_ECO_DELAY_CELL) TILE_ECO_CARRY="$(TILE_ECO_CARRY_$(call tile_eco_corner,$(1)))" \
	  TILE_ECO_CARRY_CELL=$(TILE_ECO_CARRY_CELL) TILE_ECO_LAST_CELL_HOLD=$(TILE_ECO_LAST_CELL_HOLD) TILE_ECO_HOLD_OPTIONS="$(TILE_ECO_HOLD_OPTIONS)" \
	  TILE_ECO_DONT_USE="$(TILE_FLOW_DONT_USE)" TILE_ECO_FILL_CELLS="$(TILE_ECO_FILL_CELLS)" $(TILE_ECO_LAYERS) \
	  $$(call layout_script,flow/tile/eco_hold.tcl,$(TILE_ECO)/eco_$(1).log,$(TILE_ECO_THREADS))
endef
$(eval $(call tile_eco_pass,typical1,))
$(eval $(call tile_eco_pass,fast1,typical1))
$(eval $(call tile_eco_pass,slow1,fast1))
$(eval $(call tile_eco_pass,typical2,slow1))
$(eval $(call tile_eco_pass,fast2,typical2))
$(eval $(call tile_eco_pass,slow2,fast2))

$(TILE_ECO)/tdr_tile.odb: $(TILE_ECO)/slow2.odb
	cp $< $@
	cp $(TILE_ECO)/slow2.def $(TILE_ECO)/tdr_tile.def

# GDS by the flow's own merge, in a work area of its own
TILE_ECO_WORK := $(abspath $(TILE_ECO))/flow
TILE_ECO_RESULTS := $(TILE_ECO_WORK)/results/asap7/tdr_tile/base
$(TILE_ECO)/tdr_tile.gds: $(TILE_ECO)/tdr_tile.odb
	mkdir -p $(TILE_ECO_RESULTS) $(TILE_ECO_WORK)/logs/asap7/tdr_tile/base
	cp $(TILE_ECO)/tdr_tile.def $(TILE_ECO_RESULTS)/6_final.def
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/tile/config.mk) \
	  WORK_HOME=$(TILE_ECO_WORK) $(LAYOUT_FLOW_ARGS) do-gds > $(TILE_ECO)/gds.log 2>&1
	cp $(TILE_ECO_RESULTS)/6_final.gds $@

TILE_ECO_VIEWS := $(TILE_ECO)/views
$(TILE_ECO)/rcx/tdr_tile.spef: $(TILE_ECO)/tdr_tile.odb flow/common/extract.tcl
	mkdir -p $(@D)
	$(call tile_extract,$(TILE_ECO)/tdr_tile.def,$@)

$(TILE_ECO_VIEWS)/tdr_tile.lef: $(TILE_ECO)/tdr_tile.odb $(TILE_ECO)/rcx/tdr_tile.spef flow/tile/views.tcl $(TILE_SDC)
	rm -rf $(TILE_ECO_VIEWS)
	mkdir -p $(TILE_ECO_VIEWS)
	sed '/set_driving_cell/d' $(TILE_SDC) > $(TILE_ECO_VIEWS)/tdr_tile_views.sdc
	$(foreach corner,$(TILE_CORNERS),TILE_ODB=$< TILE_CORNER=$(corner) TILE_CORNER_LIBS="$(TILE_CORNER_LIBS_$(corner))" \
	  TILE_VIEW_SDC=$(TILE_ECO_VIEWS)/tdr_tile_views.sdc TILE_VIEWS=$(TILE_ECO_VIEWS) TILE_VIEW_SPEF=$(TILE_ECO)/rcx/tdr_tile.spef \
	  $(call layout_script,flow/tile/views.tcl,$(TILE_ECO_VIEWS)/views_$(corner).log,$(TILE_ECO_THREADS)) &&) true
	for corner in $(TILE_CORNERS); do test -s $(TILE_ECO_VIEWS)/tdr_tile_$$corner.lib && test -s $(TILE_ECO_VIEWS)/tdr_tile_$$corner.spef || exit 1; done

# Timing after the repair, on the new extraction; it fails where setup or hold is missed at any corner
TILE_FINAL_REFERENCE := $(TILE_ECO)/reference_final
$(TILE_FINAL_REFERENCE)/passed: $(TILE_ECO)/tdr_tile.odb $(TILE_ECO)/rcx/tdr_tile.spef flow/common/port_reference.tcl $(TILE_SDC)
	mkdir -p $(@D)
	$(call tile_port_reference,$(TILE_ECO)/tdr_tile.def,$(TILE_ECO)/rcx/tdr_tile.spef,$(@D))
	touch $@

$(TILE_ECO_VIEWS)/timing.log: $(TILE_ECO_VIEWS)/tdr_tile.lef flow/tile/timing_final.tcl $(TILE_FINAL_REFERENCE)/passed
	$(foreach corner,$(TILE_CORNERS),TILE_PORT_REFERENCE='$(shell cat $(TILE_FINAL_REFERENCE)/$(corner).txt 2>/dev/null)' \
	  TILE_ODB=$(TILE_ECO)/tdr_tile.odb TILE_CORNER=$(corner) TILE_CORNER_LIBS="$(TILE_CORNER_LIBS_$(corner))" \
	  TILE_SDC=$(TILE_SDC) TILE_SPEF=$(TILE_ECO_VIEWS)/tdr_tile_$(corner).spef TILE_REPORT=$(TILE_ECO_VIEWS)/timing_$(corner).rpt \
	  $(call layout_script,flow/tile/timing_final.tcl,$(TILE_ECO_VIEWS)/timing_$(corner).log,$(TILE_ECO_THREADS)) &&) true
	grep -h '^Corner' $(foreach corner,$(TILE_CORNERS),$(TILE_ECO_VIEWS)/timing_$(corner).log) > $@.new
	test $$(wc -l < $@.new) -eq $(words $(TILE_CORNERS))
	! grep -E 'WNS -' $@.new
	mv $@.new $@

# scan_en in mode shift on the final tile, at the slow and fast corners; fails where it is untimed or missed
TILE_SCAN_ENABLE := $(TILE_ECO)/scan_enable
$(TILE_SCAN_ENABLE)/passed: $(TILE_ECO)/tdr_tile.odb $(TILE_ECO)/rcx/tdr_tile.spef flow/common/scan_enable.tcl \
    constraints/tdr_tile_shift.sdc
	mkdir -p $(@D)
	$(foreach corner,slow fast,$(call scan_enable_check,,$(TILE_CORNER_LIBS_$(corner)),$<,$(TILE_ECO)/rcx/tdr_tile.spef,\
	  constraints/tdr_tile_shift.sdc,$(TILE_PLATFORM_DIR),$(corner),$(@D),$(TILE_ECO_THREADS)) &&) true
	grep -h '^scan_en in mode shift' $(@D)/shift_slow.log $(@D)/shift_fast.log
	touch $@

# Grid drop at the typical corner, scaled to the workload estimate of 22.5 mW; 0.4% is the tile's
# share of the drop limit
TILE_IR := $(TILE_BUILD)/ir
$(TILE_IR)/passed: $(TILE_VIEWS)/tdr_tile.lef flow/tile/ir.tcl
	rm -rf $(TILE_IR)
	mkdir -p $(TILE_IR)
	TILE_ODB=$(TILE_RESULTS)/6_final.odb TILE_CORNER_LIBS="$(TILE_CORNER_LIBS_typical)" TILE_SDC=$(TILE_SDC) \
	  TILE_SPEF=$(TILE_VIEWS)/tdr_tile_typical.spef TILE_IR_DIR=$(TILE_IR) TILE_POWER_MW=22.5 TILE_IR_LIMIT_PCT=0.4 \
	  $(call layout_script,flow/tile/ir.tcl,$(TILE_IR)/ir.log,$(TILE_THREADS))
	touch $@

# Placement picture, drawn by OpenROAD as the router draws none
TILE_PICTURE_WIDTH ?= 900
$(TILE_PLACED)/tdr_tile.png: $(TILE_PLACED)/tdr_tile.def flow/tile/picture.tcl
	QT_QPA_PLATFORM=offscreen TILE_PICTURE_DEF=$< TILE_PICTURE=$@ TILE_PICTURE_WIDTH=$(TILE_PICTURE_WIDTH) \
	  openroad -no_init -no_splash -threads $(TILE_THREADS) -exit flow/tile/picture.tcl > $(TILE_PLACED)/picture.log 2>&1
	test -s $@

# Constraints, supplies and worst paths of the placed tile, in both modes
$(TILE_PLACED)/checked: $(TILE_RESULTS)/3_place.odb flow/tile/check_placed.tcl constraints/tdr_tile_func.sdc constraints/tdr_tile_shift.sdc
	mkdir -p $(TILE_PLACED)
	for mode in func shift; do \
	  TILE_ODB=$< TILE_LIBS="$(TILE_LIBS)" TILE_CHECK_SDC=constraints/tdr_tile_$$mode.sdc TILE_REPORT=$(TILE_PLACED)/timing_$$mode.rpt \
	    $(call layout_script,flow/tile/check_placed.tcl,$(TILE_PLACED)/check_$$mode.log,$(TILE_THREADS)) || exit 1; \
	  $(call layout_log_constraints,$(TILE_PLACED)/check_$$mode.log) || exit 1; \
	done
	touch $@

# Equivalence of the placed netlist with the RTL, scan shift held off and scan outputs left out
TILE_EQUIV := $(TILE_BUILD)/equivalence
$(TILE_EQUIV)/passed: $(TILE_PLACED)/tdr_tile.def $(TILE_NETLIST)
	rm -rf $(TILE_EQUIV)
	mkdir -p $(TILE_EQUIV)/inputs
	$(call equivalence_reference,tdr_tile,$(TILE_EQUIV)/inputs/reference.v,$(TILE_LIBS),scan_out,$(TILE_FILES))
	cp $(TILE_PLACED)/tdr_tile_noscan.v $(TILE_EQUIV)/inputs/netlist.v
	cp -r $(TILE_SYNTH)/stages $(TILE_EQUIV)/inputs/stages
	$(call equivalence_job,tdr_tile,inputs/reference.v,inputs/netlist.v,$(TILE_LIBS),inputs/stages,scan_en: 0,1200,$(TILE_EQUIV)/job.yaml)
	$(call equivalence_check,$(TILE_EQUIV),job.yaml)
	touch $@

# Sign-off's early checks on the placed DEF
TILE_EARLY := $(TILE_BUILD)/early
$(TILE_EARLY)/passed: $(TILE_PLACED)/tdr_tile.def $(TILE_SIGNOFF) constraints/tdr_tile_func.sdc constraints/tdr_tile_shift.sdc
	signoff run $(TILE_SIGNOFF) --early $< --out $(TILE_EARLY) -j $(TILE_THREADS) > $(TILE_BUILD)/early.log 2>&1
	touch $@

# Floorplan, pin, supply and scan targets held against both DEFs and the flow's own layer settings
TILE_LAYERS = $(foreach name,MIN_ROUTING_LAYER MAX_ROUTING_LAYER,$(name)=$(shell sed -n 's/^export $(name) = //p' flow/tile/config.mk))
$(TILE_BUILD)/floorplan.checked: $(TILE_FLOORPLAN)/tdr_tile.def $(TILE_PLACED)/tdr_tile.def scripts/check_floorplan.tcl flow/tile/config.mk
	for stage in floorplan place; do \
	  TILE_CHECK_DEF=$(TILE_BUILD)/$$stage/tdr_tile.def TILE_CHECK_STAGE=$$stage $(TILE_LAYERS) \
	    $(call layout_script,scripts/check_floorplan.tcl,$(TILE_BUILD)/$$stage/check_floorplan.log,$(TILE_THREADS)) || exit 1; \
	done
	touch $@

.PHONY: tile-synth tile-floorplan tile-place tile-picture tile-cts tile-route tile-final tile-views tile-ci tile-clean
.PHONY: tile-floorplan-check tile-equivalence tile-early tile-ir tile-eco
tile-synth: $(TILE_NETLIST)
tile-floorplan: $(TILE_FLOORPLAN)/tdr_tile.def
tile-place: $(TILE_PLACED)/tdr_tile.def
tile-picture: $(TILE_PLACED)/tdr_tile.png
tile-cts: $(TILE_RESULTS)/4_cts.odb
tile-route: $(TILE_RESULTS)/5_route.odb
tile-final: $(TILE_FINAL)/tdr_tile.def
tile-views: $(TILE_VIEWS)/tdr_tile.lef $(TILE_VIEWS)/timing.log
tile-ir: $(TILE_IR)/passed
tile-eco: $(TILE_ECO)/tdr_tile.gds $(TILE_ECO_VIEWS)/tdr_tile.lef $(TILE_ECO_VIEWS)/timing.log $(TILE_SCAN_ENABLE)/passed
tile-floorplan-check: $(TILE_BUILD)/floorplan.checked
tile-equivalence: $(TILE_EQUIV)/passed
tile-early: $(TILE_EARLY)/passed
tile-ci: $(TILE_PLACED)/checked tile-equivalence tile-early tile-floorplan-check

tile-clean:
	rm -rf $(TILE_BUILD)/synth $(TILE_BUILD)/results $(TILE_BUILD)/logs $(TILE_BUILD)/reports $(TILE_BUILD)/objects
	rm -rf $(TILE_FLOORPLAN) $(TILE_PLACED) $(TILE_EQUIV) $(TILE_EARLY) $(TILE_FINAL) $(TILE_VIEWS) $(TILE_IR) $(TILE_ECO)
	rm -f $(TILE_BUILD)/*.log $(TILE_BUILD)/*.checked
