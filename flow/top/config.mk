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

# LVT buffers and inverters for the layout alone, for the clock tree and the spine's long wires.
# The tile's tree is built from LVT buffers, so a top tree of the same cells keeps its balance to
# the tiles' insertion delay from the slow corner to the fast one.
export TOP_LVT_CELL_LEF = $(TOP_PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
export TOP_LVT_SLOW_LIBS = $(TOP_LIB_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
export TOP_LVT_TYPICAL_LIBS = $(subst _SS_,_TT_,$(TOP_LVT_SLOW_LIBS))
export TOP_LVT_FAST_LIBS = $(subst _SS_,_FF_,$(TOP_LVT_SLOW_LIBS))
# SLVT buffers for the repeater chains of the longest through-wires alone (TOP_REPEATER_LONG); every
# repair keeps off them (TOP_FLOW_DONT_USE)
export TOP_SLVT_CELL_LEF = $(TOP_PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export TOP_SLVT_SLOW_LIBS = $(TOP_LIB_DIR)/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz
export TOP_SLVT_TYPICAL_LIBS = $(subst _SS_,_TT_,$(TOP_SLVT_SLOW_LIBS))
export TOP_SLVT_FAST_LIBS = $(subst _SS_,_FF_,$(TOP_SLVT_SLOW_LIBS))

# Tile abstract, from the tile flow
TOP_TILE_VIEWS ?= $(CURDIR)/$(BUILD)/tile/eco/views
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
# Keep-outs in front of tile pins closer than this are joined (flow/top/keepouts.tcl)
export TOP_KEEPOUT_MIN_GAP_UM = 20
export TOP_TAP_DISTANCE_UM = 25

# Pins
# Share of the free M7 tracks at each spine end that the longest wires take
export TOP_PIN_TRACK_SHARE = 0.75
# The longest M7 wires at each spine end that get a free track on each side, blocked on M7 along
# their length (pins.tcl)
export TOP_ISOLATED_WIRES = 200

# Placement
# The layout may add no plain flip-flop without a scan twin, and no clock gate.
export TOP_FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL* *_ASAP7_75t_SL
export TOP_PLACE_DENSITY = 0.55

# Repeaters on the spine's through-wires
# BUFx12f in LVT at about the best spacing for each layer. The stretches of M7 wires between two
# repeaters may fall to M5 where M7 is full, and did so for most of their length on the far tiles'
# wires, at 100 ps for 145 um; M7 wires take a spacing between the two layers' best.
export TOP_REPEATER = BUFx12f_ASAP7_75t_L
export TOP_REPEATER_AT_OUTPUT = BUFx4f_ASAP7_75t_L
export TOP_REPEATER_SPACING_M3 = 70
export TOP_REPEATER_SPACING_M5 = 100
export TOP_REPEATER_SPACING_M7 = 120
export TOP_REPEATER_FIRST_UM = 10
export TOP_REPEATER_INNER_LAYERS = M6-M7
# The chains of wires longer than TOP_REPEATER_LONG_UM, from a far tile's pin to its port, are built
# from TOP_REPEATER_LONG, their input port buffers too. On sign-off's parasitics of run top-34, the
# 189 PHY inputs of tiles 5 and 6 that missed setup went from -57.9 to -38.9 ps at worst with SLVT
# in place of LVT in their chains (a typical far input of three stretches by 25 ps), and 51 missed.
# The nearest far-tile pin lies 210 um from its spine end, the furthest near-tile pin 300 um.
export TOP_REPEATER_LONG = BUFx12f_ASAP7_75t_SL
export TOP_REPEATER_LONG_UM = 240
# The M5 and M3 ports' wires keep off M7, which the longest wires need (spine_repeaters.tcl)
export TOP_REPEATER_LOWER_LAYERS = M2-M6

# Power grid and bumps
export TOP_BUMP_PITCH_UM = 50
export TOP_BUMP_PAD_UM = 16

# Grid-only drop at the planned power: 22 mW a tile, the rest of the router's 190 mW in the spine.
# The supply is the TT corner's 0.70 V, as for the drop sign-off reads.
export TOP_SUPPLY_V = 0.70
export TOP_TILE_POWER_MW ?= 22
export TOP_ROUTER_POWER_MW ?= 190

# Clock tree and repair
# Both corners are loaded together from the tree on, setup repaired at slow and hold at fast.
export TOP_CORNERS = slow fast
export TOP_CTS_BUFFERS = BUFx12_ASAP7_75t_L
export TOP_CTS_ROOT_BUFFER = BUFx12_ASAP7_75t_L
export TOP_CTS_BUFFER_DISTANCE_UM = 100
# The near tiles' inputs need about 115 ps of hold at FF from their buffers, which costs them 1.7 times
# as much setup at SS, so the margin is kept small.
export TOP_HOLD_MARGIN = 5
# An end that misses the margin is repaired this much past it; ends that meet it are left alone
export TOP_HOLD_BEYOND = 2
# Shift-mode hold, repaired before routing: at 12 ps, tile 0's scan_in and tbus_in ends missed by up
# to 2.9 ps at sign-off (runs top-21 and top-26)
export TOP_SHIFT_HOLD_MARGIN = 15
export TOP_HOLD_BUFFER_PERCENT = 40
# Hold buffers come from the LVT library: its buffers are 1.65 to 1.69 times slower at SS than at FF,
# against 1.81 to 1.83 in RVT, so each picosecond of hold at FF costs less setup at SS. These are
# kept out of hold repair alone.
export TOP_HOLD_DONT_USE = BUF*_ASAP7_75t_R

# Registers clocked early for their fanout (flow/top/early_launch.tcl): pattern, advance in ps. The
# divider's clock gate takes every clk_axi register with it, for the AXI slave's paths into the ring
# master. A negative advance clocks a register later, through delay buffers beside it: the ring
# master's total selects, which take the sweep and AXI commands from across the spine. A register
# further than TOP_EARLY_LAUNCH_BUFFER_UM from its new clock net's driver gets a clock buffer beside it.
# At sign-off in run top-20, the total selects still missed by 30 to 34 ps at -60 with 328 ps to
# spare behind them, and the counter totals' clear and add requests, which take the reset pipeline's
# last stage through the AXI slave's gates at the south end, missed by 51 and 29 ps with 112 and
# 126 ps to spare behind them. The per-tile reset registers, which take the core reset synchronizer's
# last stage, missed by 37 to 42 ps in runs top-26 and top-28 with 271 ps to spare behind them.
export TOP_EARLY_LAUNCH = u_reset_pipeline.master_stage5* 200 u_clock_divider.u_clock_gate.u_icg 60 \
    u_ring_master.total_tile* -110 u_ring_master.total_counter* -110 \
    u_counter_totals.request_clear* -70 u_counter_totals.request_add* -70 u_reset_pipeline.tile_rst_n* -60
export TOP_EARLY_LAUNCH_BUFFER_UM = 25

# Tile clocks
# Buffers put in front of a tile's clock pin until its registers meet the spine's mean arrival, or up to
# 25 ps later where its inputs from the ports miss by more than its outputs. Registers set 30 ps later
# still cost the outputs 25 to 45 ps at sign-off and gained the inputs nothing.
export TOP_TILE_CLOCK_BUFFER = BUFx2_ASAP7_75t_L
export TOP_TILE_CLOCK_OFFSET_PS = 0
export TOP_TILE_CLOCK_MAX_BUFFERS = 6
# With the outputs read as sign-off reads them the step makes most tiles later. At 25 ps run top-31
# ended with tile 5's registers 56.7 ps after the spine's mean at SS, and the project's check of clock
# arrivals across levels at 60.7 ps against its 44 ps: a delayed branch came out up to 23 ps later on
# the routed tree than the clock tree stage had it. At 15 ps run top-33 already spread the tiles over
# 54.5 ps on the global route; at 5 ps run top-34 passed that check at 35.8 ps.
export TOP_TILE_CLOCK_LATE_LIMIT_PS = 5
export TOP_TILE_CLOCK_TOLERANCE_PS = 20

# Routing
export TOP_GRT_ADJUSTMENT = 0.18
export TOP_GRT_ADJUSTMENT_M7 = 0.1
export TOP_DRT_END_ITER ?= 64

# ECO on the routed database (eco.tcl)
# Hold slack aimed for on port paths at the fast corner, in either mode, with the common path's credit
# taken off as sign-off does; the delay cell, and the setup slack at the slow corner that its pin
# must have for it
export TOP_ECO_HOLD_MARGIN = 3
export TOP_ECO_DELAY_CELL = BUFx2_ASAP7_75t_L
export TOP_ECO_DELAY_SETUP_PS = 40
# Slew at a chain repeater's input above which its stretch is split, under Liberty's 320 ps
export TOP_ECO_SLEW_PS = 290
# Tile clock trim: the spread of mean clock arrivals across levels that it keeps, under the project
# check's 44 ps, which reads a tile 1.7 ps later than the trim (eco_levels.tcl), and the delay buffers
# that it chooses from
export TOP_ECO_CLOCK_SPREAD_PS ?= 42
export TOP_ECO_CLOCK_CELLS = BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
# Threshold choices for a tile's own clock buffers that the trim times in full (trim.tcl), of those
# whose single changes add up nearest the level it aims at
export TOP_TRIM_CANDIDATES = 8
# A tile's port paths are trimmed to this much setup at SS, since the trim's reading of its inputs
# came 0.9 ps more hopeful than sign-off's on tile 6 of the repaired tile's top
export TOP_TRIM_SETUP_MARGIN_PS = 2
# A chain stretch on a path that still misses is routed again above this slew at its far end, against
# about 120 ps at the end of a straight 120 um on M7
export TOP_TRIM_REROUTE_SLEW_PS = 200
# or whose wire runs this many times the distance between its pins: on the tile views of sign-off's
# extraction, the first stretches of tile 5's worst PHY inputs took 164 to 200 um of wire for 91 to
# 116 um, in jogs through M6 beside the crowded M7 at the spine's south end
export TOP_TRIM_REROUTE_DETOUR = 1.2
export TOP_TRIM_REROUTE_MARGIN_PS = 10
# A chain on a path that still misses is respaced where its longest stretch runs this much over an even
# share of its length
export TOP_TRIM_RESPACE_RATIO = 1.1

# Final database
# Each threshold voltage needs fill of its own beside its cells
export TOP_FILL_CELLS = $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) \
    DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))
export TOP_FINAL_DEF = $(CURDIR)/$(TOP_BUILD)/final/tdr_top.def
TOP_FINAL_GDS = $(TOP_BUILD)/final/tdr_top.gds
TOP_TILE_GDS ?= $(BUILD)/tile/eco/tdr_tile.gds
TOP_CELL_GDS = $(foreach vt,R L SL,$(TOP_PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
