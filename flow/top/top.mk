# tdr_top layout targets

include $(CURDIR)/flow/top/config.mk
-include $(CURDIR)/tools/top.mk

export TOP_FLOW
export TOP_RESULTS = $(CURDIR)/$(TOP_BUILD)/results
TOP_RTL = $(wildcard rtl/common/*.sv) $(wildcard rtl/top/*.sv)

.PHONY: top top-synth top-floorplan top-ir-grid top-sources top-check-floorplan

# Floorplan, grid-only drop and floorplan check
top: top-ir-grid top-check-floorplan

# Synthesis
top-synth: $(TOP_BUILD)/synth/tdr_top.v
$(TOP_BUILD)/synth/tdr_top.v: $(TOP_RTL) $(TOP_SDC) $(TOP_TILE_SLOW_LIB)
	$(top_synthesis)

# Floorplan, power grid and pins
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
$(TOP_RESULTS)/2_floorplan.odb: $(TOP_NETLIST) $(TOP_TILE_LEF) $(TOP_SDC) flow/top/floorplan.tcl \
        flow/top/pdn.tcl flow/top/pins.tcl flow/top/libraries.tcl flow/top/config.mk
	$(call top_layout,floorplan.tcl,2_floorplan)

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
