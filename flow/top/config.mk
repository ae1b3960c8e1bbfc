# tdr_top layout settings

TOP_BUILD ?= $(BUILD)/top
TOP_FLOW = $(CURDIR)/flow/top
TOP_THREADS = 4

# Platform and cell libraries
export TOP_PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export TOP_TECH_LEF = $(TOP_PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export TOP_CELL_LEF = $(TOP_PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
TOP_LIB_DIR = $(TOP_PLATFORM_DIR)/lib/NLDM
export TOP_SLOW_LIBS = $(TOP_LIB_DIR)/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
    $(TOP_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
    $(TOP_LIB_DIR)/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz \
    $(TOP_LIB_DIR)/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
    $(TOP_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
export TOP_TYPICAL_LIBS = $(subst _SS_,_TT_,$(TOP_SLOW_LIBS))
export TOP_FAST_LIBS = $(subst _SS_,_FF_,$(TOP_SLOW_LIBS))

# Tile abstract, from the tile flow
TOP_TILE_VIEWS ?= $(CURDIR)/$(BUILD)/tile/views
export TOP_TILE_LEF ?= $(TOP_TILE_VIEWS)/tdr_tile.lef
export TOP_TILE_SLOW_LIB ?= $(TOP_TILE_VIEWS)/tdr_tile_slow.lib
export TOP_TILE_TYPICAL_LIB ?= $(TOP_TILE_VIEWS)/tdr_tile_typical.lib
export TOP_TILE_FAST_LIB ?= $(TOP_TILE_VIEWS)/tdr_tile_fast.lib

# Synthesis
# The tiles are black boxes here, so the top synthesizes without the tile flow. Every plain
# flip-flop must have a scan twin, as in the tile.
export TOP_NETLIST ?= $(TOP_BUILD)/synth/tdr_top.v
export TOP_SDC = $(CURDIR)/constraints/tdr_top_func.sdc
export TOP_SHIFT_SDC = $(CURDIR)/constraints/tdr_top_shift.sdc
TOP_BLOCKS = tdr_tile
TOP_SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASR* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*

# Floorplan
# The spine carries every wire of the spine-facing tile edges (1,328 PHY and 728 TSV pins a row of
# tiles) to the north or south edge: 4,112 wires at each end on M3, M5 and M7, at about 45 usable
# tracks per micron of the 64 there are, need 92 um. The rest is room for the spine's own logic.
export TOP_SPINE_WIDTH_UM = 100
export TOP_CHANNEL_UM = 10.8
export TOP_EDGE_STRIP_UM = 9
export TOP_END_STRIP_UM = 20
export TOP_ROWS_HALO_UM = 1.0
export TOP_TAP_DISTANCE_UM = 25

# Placement
# The layout may add no plain flip-flop without a scan twin, and no clock gate.
export TOP_FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*
export TOP_PLACE_DENSITY = 0.55

# Power grid and bumps
export TOP_BUMP_PITCH_UM = 50
export TOP_BUMP_PAD_UM = 16

# Grid-only drop at the planned power: 22 mW a tile, the rest of the router's 190 mW in the spine.
# The supply is the TT corner's 0.70 V, as for the drop sign-off reads.
export TOP_SUPPLY_V = 0.70
export TOP_TILE_POWER_MW ?= 22
export TOP_ROUTER_POWER_MW ?= 190
