# tdr_top layout targets

include $(CURDIR)/flow/top/config.mk
-include $(CURDIR)/tools/top.mk

export TOP_FLOW
export TOP_RESULTS = $(CURDIR)/$(TOP_BUILD)/results
TOP_RTL = $(wildcard rtl/common/*.sv) rtl/tile/tdr_tile.sv $(wildcard rtl/top/*.sv)

.PHONY: top top-ci top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-trim top-final top-picture top-early top-ir-grid top-sources top-check-floorplan top-scan-enable

# Floorplan, grid-only drop and floorplan check
top: top-ir-grid top-check-floorplan

# Synthesis
top-synth: $(TOP_BUILD)/synth/tdr_top.v
$(TOP_BUILD)/synth/tdr_top.v: $(TOP_RTL) $(TOP_SDC) tools/synth_top.tcl tools/top.mk
	$(top_synthesis)

# Floorplan, power grid and pins
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
$(TOP_RESULTS)/2_floorplan.odb: $(TOP_NETLIST) $(TOP_TILE_LEF) $(TOP_SDC) flow/top/floorplan.tcl \
        flow/top/keepouts.tcl flow/top/pdn.tcl flow/top/pins.tcl flow/top/libraries.tcl flow/top/config.mk
	$(call top_layout,floorplan.tcl,2_floorplan)

# Spine placement, port buffers, scan chains and repair
top-place: $(TOP_RESULTS)/3_place.odb
$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb flow/top/place.tcl flow/top/scan_swap.tcl \
        flow/top/scan_stitch.tcl flow/top/test_bus_buffers.tcl flow/top/config.mk flow/common/scan_order.tcl
	$(call top_layout,place.tcl,3_place)

# Clock tree, constraints again against it, repair at slow and fast
top-cts: $(TOP_RESULTS)/4_cts.odb
$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb flow/top/cts.tcl flow/top/report.tcl flow/top/early_launch.tcl \
        flow/top/tile_clock.tcl $(TOP_TILE_FAST_LIB)
	$(call top_layout,cts.tcl,4_cts)

# Global route with no overflow, and repair on its wires; detailed routing starts from it
top-grt: $(TOP_RESULTS)/5_1_grt.odb
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb flow/top/grt.tcl flow/top/report.tcl
	$(call top_layout,grt.tcl,5_1_grt)

# Detailed route
top-route: $(TOP_RESULTS)/5_route.odb
$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb flow/top/route.tcl
	$(call top_layout,route.tcl,5_route)

# Parasitics of a routed stage from OpenROAD's extractor, as sign-off extracts them, for the ECO's
# timing: $(call top_extract,STAGE)
top_extract = mkdir -p $(TOP_BUILD)/logs && \
    EXTRACT_DEF=$(TOP_RESULTS)/$(1).def EXTRACT_SPEF=$(TOP_RESULTS)/$(1)_rcx.spef EXTRACT_PLATFORM_DIR=$(TOP_PLATFORM_DIR) \
    EXTRACT_LEFS="$(TOP_TECH_LEF) $(TOP_CELL_LEF) $(TOP_LVT_CELL_LEF) $(TOP_SLVT_CELL_LEF) $(TOP_TILE_LEF)" \
    openroad -no_splash -no_init -threads 1 -exit flow/common/extract.tcl > $(TOP_BUILD)/logs/$(1)_rcx.log 2>&1 \
    || { tail -20 $(TOP_BUILD)/logs/$(1)_rcx.log; exit 1; }
$(TOP_RESULTS)/5_route_rcx.spef: $(TOP_RESULTS)/5_route.odb flow/common/extract.tcl
	$(call top_extract,5_route)
$(TOP_RESULTS)/5_2_eco_rcx.spef: $(TOP_RESULTS)/5_2_eco.odb flow/common/extract.tcl
	$(call top_extract,5_2_eco)
$(TOP_RESULTS)/5_4_reroute_rcx.spef: $(TOP_RESULTS)/5_4_reroute.odb flow/common/extract.tcl
	$(call top_extract,5_4_reroute)

# The register that sign-off takes as the mean clock arrival at the slow corner, where the port paths
# bind, read from the routed top as sign-off reads it. The stages on the routed wires time the ports
# from it, since the router's own timer may take another register beside the mean.
TOP_PORT_REFERENCE_DIR := $(TOP_RESULTS)/port_reference
$(TOP_PORT_REFERENCE_DIR)/slow.txt: $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route_rcx.spef flow/common/port_reference.tcl \
    $(TOP_SDC)
	mkdir -p $(@D)
	$(call port_reference,$(TOP_TECH_LEF) $(TOP_CELL_LEF) $(TOP_LVT_CELL_LEF) $(TOP_SLVT_CELL_LEF) $(TOP_TILE_LEF),\
	  $(TOP_SLOW_LIBS) $(TOP_LVT_SLOW_LIBS) $(TOP_SLVT_SLOW_LIBS) $(TOP_TILE_SLOW_LIB),$(TOP_RESULTS)/5_route.def,\
	  $(TOP_RESULTS)/5_route_rcx.spef,$(TOP_SDC),slow,$@,$(TOP_THREADS))
TOP_ROUTED_STAGES = $(TOP_RESULTS)/5_2_eco.odb $(TOP_RESULTS)/5_3_trim.odb $(TOP_RESULTS)/5_4_reroute.odb \
    $(TOP_RESULTS)/5_5_trim.odb $(TOP_FINAL_DEF)
$(TOP_ROUTED_STAGES): private export TOP_PORT_REFERENCE = $(shell cat $(TOP_PORT_REFERENCE_DIR)/slow.txt)

# ECO on the routed database: the last setup, hold and slew misses on extracted wires
top-eco: $(TOP_RESULTS)/5_2_eco.odb
$(TOP_RESULTS)/5_2_eco.odb: $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route_rcx.spef flow/top/eco.tcl \
    flow/top/eco_levels.tcl flow/top/tile_clock.tcl $(TOP_PORT_REFERENCE_DIR)/slow.txt
	$(call top_layout,eco.tcl,5_2_eco)

# Trim on the ECO's wires: thresholds of the tiles' own clock buffers; the worst stretches on the
# paths that still miss routed again; the thresholds once more on the new wires
top-trim: $(TOP_RESULTS)/5_5_trim.odb
$(TOP_RESULTS)/5_3_trim.odb: export TOP_TRIM_FROM = 5_2_eco
$(TOP_RESULTS)/5_3_trim.odb: export TOP_TRIM_TO = 5_3_trim
$(TOP_RESULTS)/5_3_trim.odb: export TOP_TRIM_REROUTE = 1
$(TOP_RESULTS)/5_3_trim.odb: $(TOP_RESULTS)/5_2_eco.odb $(TOP_RESULTS)/5_2_eco_rcx.spef flow/top/trim.tcl \
    flow/top/eco_levels.tcl flow/top/tile_clock.tcl
	$(call top_layout,trim.tcl,5_3_trim)
$(TOP_RESULTS)/5_4_reroute.odb: $(TOP_RESULTS)/5_3_trim.odb flow/top/reroute.tcl
	$(call top_layout,reroute.tcl,5_4_reroute)
$(TOP_RESULTS)/5_5_trim.odb: export TOP_TRIM_FROM = 5_4_reroute
$(TOP_RESULTS)/5_5_trim.odb: export TOP_TRIM_TO = 5_5_trim
$(TOP_RESULTS)/5_5_trim.odb: export TOP_TRIM_REROUTE = 0
$(TOP_RESULTS)/5_5_trim.odb: $(TOP_RESULTS)/5_4_reroute.odb $(TOP_RESULTS)/5_4_reroute_rcx.spef flow/top/trim.tcl \
    flow/top/eco_levels.tcl flow/top/tile_clock.tcl
	$(call top_layout,trim.tcl,5_5_trim)

# Final DEF, extracted timing, and the GDS with the tiles' own layout merged in
top-final: $(TOP_FINAL_GDS)
$(TOP_FINAL_DEF): $(TOP_RESULTS)/5_5_trim.odb flow/top/final.tcl flow/top/report.tcl
	$(call top_layout,final.tcl,6_final)
$(TOP_FINAL_GDS): $(TOP_FINAL_DEF) $(TOP_TILE_GDS) flow/top/merge_gds.py
	klayout -zz -rd in_def=$(TOP_FINAL_DEF) -rd tech=$(TOP_PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd lefs="$(TOP_TECH_LEF) $(TOP_CELL_LEF) $(TOP_LVT_CELL_LEF) $(TOP_SLVT_CELL_LEF) $(TOP_TILE_LEF)" -rd cells="$(TOP_CELL_GDS)" \
	    -rd blocks="$(TOP_TILE_GDS)" -rd top=tdr_top -rd out=$@ -r flow/top/merge_gds.py \
	    > $(TOP_BUILD)/logs/6_merge_gds.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/6_merge_gds.log; exit 1; }

# scan_en in mode shift on the final top, at the slow and fast corners; fails where it is untimed or missed
TOP_SCAN_ENABLE := $(TOP_BUILD)/scan_enable
TOP_CORNER_NAME_slow := SLOW
TOP_CORNER_NAME_fast := FAST
top-scan-enable: $(TOP_SCAN_ENABLE)/passed
top-final: $(TOP_SCAN_ENABLE)/passed
$(TOP_SCAN_ENABLE)/passed: $(TOP_FINAL_DEF) flow/common/scan_enable.tcl $(TOP_SHIFT_SDC)
	mkdir -p $(@D)
	$(foreach corner,slow fast,$(call scan_enable_check,$(TOP_TECH_LEF) $(TOP_CELL_LEF) $(TOP_LVT_CELL_LEF) \
	  $(TOP_SLVT_CELL_LEF) $(TOP_TILE_LEF),$(TOP_$(TOP_CORNER_NAME_$(corner))_LIBS) $(TOP_LVT_$(TOP_CORNER_NAME_$(corner))_LIBS) \
	  $(TOP_SLVT_$(TOP_CORNER_NAME_$(corner))_LIBS) $(TOP_TILE_$(TOP_CORNER_NAME_$(corner))_LIB),$(TOP_RESULTS)/6_final.odb,\
	  $(TOP_RESULTS)/6_final.spef,$(TOP_SHIFT_SDC),$(TOP_PLATFORM_DIR),$(corner),$(@D),$(TOP_THREADS)) &&) true
	grep -h '^scan_en in mode shift' $(@D)/shift_slow.log $(@D)/shift_fast.log
	touch $@

# Placement picture
TOP_PICTURE_WIDTH ?= 1000
top-picture: $(TOP_BUILD)/pictures/placed.png
$(TOP_BUILD)/pictures/placed.png: $(TOP_RESULTS)/3_place.odb flow/top/picture.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen TOP_PICTURE_DEF=$(TOP_RESULTS)/3_place.def TOP_PICTURE=$@ \
	    TOP_PICTURE_WIDTH=$(TOP_PICTURE_WIDTH) openroad -no_init -no_splash -threads 1 -exit flow/top/picture.tcl \
	    > $(TOP_BUILD)/logs/picture.log 2>&1
	test -s $@

# Sign-off's early checks on the synthesized netlist; the constraints are held to their limits
# without the tile flow, so this is what CI runs for the top
TOP_EARLY ?= $(BUILD)/ci/top_early
top-early: $(TOP_EARLY)/passed
$(TOP_EARLY)/passed: $(TOP_NETLIST) signoff/tdr_top.toml signoff/tdr_top.limits.toml $(TOP_SDC) $(TOP_SHIFT_SDC)
	rm -rf $(TOP_EARLY)
	signoff run signoff/tdr_top.toml --early $(TOP_NETLIST) --out $(TOP_EARLY) -j $(TOP_THREADS) \
	    > $(TOP_EARLY).log 2>&1; status=$$?; tail -4 $(TOP_EARLY).log; exit $$status
	touch $@

top-ci: top-synth top-early

# Bump source points for sign-off's [power] table
top-sources: flow/top/power_sources.toml
flow/top/power_sources.toml: $(TOP_RESULTS)/2_floorplan.odb
	cp $(TOP_RESULTS)/power_sources.toml $@

# Grid-only drop at the planned power
top-ir-grid: $(TOP_RESULTS)/ir_grid.rpt
$(TOP_RESULTS)/ir_grid.rpt: $(TOP_RESULTS)/2_floorplan.odb flow/top/ir_grid.tcl
	$(call top_layout,ir_grid.tcl,ir_grid)

# Floorplan check: channel widths and pin sides
top-check-floorplan: $(TOP_RESULTS)/2_floorplan.odb
	openroad -no_splash -threads 1 -exit scripts/check_top_floorplan.tcl \
	    > $(TOP_BUILD)/logs/check_floorplan.log 2>&1; status=$$?; \
	    grep -E "^(check|FAIL|PASS)" $(TOP_BUILD)/logs/check_floorplan.log; exit $$status
