# tdr_top clock tree, then repair at the slow and fast corners

source [file join [file dirname [info script]] libraries.tcl]
read_db [results 3_place.odb]
set_mode func
read_sdc $::env(TOP_SDC)
source $::env(TOP_PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(TOP_FLOW_DONT_USE)
set_routing_layers -signal M2-M7 -clock M4-M7

# Clock wires
# The tree is estimated on M5, where it is routed, in place of the platform's average clock wire
# (51 ohm/um against 19), which would overbuild it.
set_wire_rc -clock -layer M5

# Tree
# The tiles' clock pins are sinks with the insertion delay of their Liberty (min and max clock tree
# path), so the spine's registers are balanced to the tiles' own registers. clk_axi is built
# behind the divider's clock gate and balanced with the rest. The branches to the tiles' clock pins
# leave the spine at its crowded ends, where their global routes ran up to twice the estimated
# length with 445 ps of slew, so no tree wire may exceed TOP_CTS_BUFFER_DISTANCE_UM.
set cts_options {}
if {[info exists ::env(TOP_CTS_TOOL_OPTIONS)]} {
    set cts_options $::env(TOP_CTS_TOOL_OPTIONS)
}
clock_tree_synthesis -buf_list $::env(TOP_CTS_BUFFERS) -root_buf $::env(TOP_CTS_ROOT_BUFFER) \
    -distance_between_buffers $::env(TOP_CTS_BUFFER_DISTANCE_UM) {*}$cts_options
save_stage 4_1_cts_tree

# Constraints against the built tree
# The port budgets count from the mean arrival at the registers, which only the built tree gives.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

# Tile clocks
estimate_parasitics -placement
source [file join [file dirname [info script]] tile_clock.tcl]
balance_tile_clocks 4_cts -placement

# Registers clocked early for their fanout
source [file join [file dirname [info script]] early_launch.tcl]

# Repair
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0
repair_hold -hold_margin $::env(TOP_HOLD_MARGIN)
repair_shift_hold -placement
detailed_placement
check_placement -verbose
save_stage 4_cts

# Reports
estimate_parasitics -placement
source [file join [file dirname [info script]] report.tcl]
stage_report 4_cts
