# tdr_tile layout settings for OpenROAD-flow-scripts, ASAP7

export DESIGN_NAME = tdr_tile
export DESIGN_NICKNAME = tdr_tile
export PLATFORM = asap7

TILE_FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
TILE_ROOT := $(abspath $(TILE_FLOW_DIR)/../..)

# Netlist and constraints
export SDC_FILE = $(TILE_ROOT)/constraints/tdr_tile_func.sdc
export TILE_SDC = $(SDC_FILE)
export VERILOG_FILES = $(RESULTS_DIR)/1_2_yosys.v

# Libraries: three threshold flavours, timed and repaired at the slow and fast corners
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# Floorplan. Die and core are fixed numbers, so the outline never follows a later netlist. They come
# from the synthesis of the tile at REMAP_REACH = 4 (commit of the input-port banks): 8,782 um2 of
# cells, 15,854 of them flip-flops, each 0.073 um2 larger as SDFH, give 9,939 um2 with scan in place,
# and about 2,530 taps and end caps add 74 um2. At 52% that is a core of 19,260 um2, and a die 1.6
# times as tall as wide around it (margin 1.08 um) puts the core at 109.8 x 176.9 um, or 2,033 sites
# of 0.054 um by 655 rows of 0.27 um (51.6%).
TILE_CORE_SITES ?= 2033
TILE_CORE_ROWS ?= 655
TILE_MARGIN = 1.08
TILE_CORE_W := $(shell echo "$(TILE_CORE_SITES) * 0.054" | bc -l)
TILE_CORE_H := $(shell echo "$(TILE_CORE_ROWS) * 0.27" | bc -l)
TILE_DIE_W := $(shell echo "$(TILE_CORE_W) + 2 * $(TILE_MARGIN)" | bc -l)
TILE_DIE_H := $(shell echo "$(TILE_CORE_H) + 2 * $(TILE_MARGIN)" | bc -l)
export DIE_AREA = 0 0 $(TILE_DIE_W) $(TILE_DIE_H)
export CORE_AREA = $(TILE_MARGIN) $(TILE_MARGIN) $(shell echo "$(TILE_CORE_W) + $(TILE_MARGIN)" | bc -l) $(shell echo "$(TILE_CORE_H) + $(TILE_MARGIN)" | bc -l)

export FOOTPRINT_TCL = $(TILE_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(TILE_FLOW_DIR)/floorplan.tcl
export PDN_TCL = $(TILE_FLOW_DIR)/pdn.tcl

# Power grid straps; the pin placer and the top read the same numbers
export TILE_M5_STRAP_WIDTH = 0.12
export TILE_M5_STRAP_SPACING = 0.072
export TILE_M5_STRAP_PITCH = 4.32
export TILE_M5_STRAP_OFFSET = 0.3
export TILE_M6_STRAP_WIDTH = 0.288
export TILE_M6_STRAP_SPACING = 0.096
export TILE_M6_STRAP_PITCH = 5.4
export TILE_M6_STRAP_OFFSET = 0.513

# Test bus band on the south and north edges, in M5 tracks
export TILE_TBUS_TRACK_STEP = 4

# Test-bus register row, at 15% of the rows' density
export TILE_TBUS_ROW_DENSITY = 0.15

# Strips of the port stages beside the west and east pins
export TILE_WEST_STRIP_UM = 16
export TILE_EAST_STRIP_UM = 10

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export DONT_BUFFER_PORTS = 1
export PRE_GLOBAL_PLACE_TCL = $(TILE_FLOW_DIR)/port_buffers.tcl
export POST_GLOBAL_PLACE_TCL = $(TILE_FLOW_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL = $(TILE_FLOW_DIR)/place.tcl
export PRE_DETAIL_PLACE_TCL = $(TILE_FLOW_DIR)/padding.tcl
export TILE_TBUS_BUFFER_PADDING = 4
export TILE_TBUS_BUFFER_ROWS = 16
export TILE_CLOCK_BUFFER_PADDING = 4

# Clock tree and repair. Port budgets follow the built tree, so the constraints are read again after
# clock tree synthesis and the flow's own repair there is replaced by the hook. The tree is built of
# BUFx12 at the slow corner, with the skew bounded so that it is not spent on data paths, and a slew
# aim that leaves the 60 ps clock-pin limit at the typical corner some room.
export PRE_CTS_TCL = $(TILE_FLOW_DIR)/cts_wires.tcl
export CTS_ARGS = -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L -max_skew 25 -max_slew 55 -repair_clock_nets
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_FLOW_DIR)/cts.tcl

# Hold is repaired here only where it misses by more than 8 ps. The flow's sessions load the slow and
# fast corners together, and the port budgets then count from one reference register for both, which
# overstated the port paths' hold misses and filled their slow-corner setup with buffers. The ECO
# passes repair the rest one corner at a time, as sign-off times it.
export HOLD_SLACK_MARGIN = -8
export SETUP_SLACK_MARGIN = 0

export SKIP_REPORT_METRICS = 1
