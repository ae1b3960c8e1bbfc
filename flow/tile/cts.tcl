# After the clock tree: constraints again against the built tree, then repair

set ::clock_tree_built 1
source $::env(TILE_SDC)
estimate_parasitics -placement

repair_timing_helper
source [file join [file dirname [info script]] port_buffers_again.tcl]
detailed_placement
check_placement -verbose
