# tdr_top global route, then repair on the routed wires

source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] report.tcl]
read_db [results 4_cts.odb]
set_mode func
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $::env(TOP_PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(TOP_FLOW_DONT_USE)
set_routing_layers -signal M2-M7 -clock M4-M7

# Global route
# The route stops with an error where a gcell edge is short of tracks, so a saved stage is always free
# of it. The spine ends use most of the free tracks of M3, M5 and M7, so less of the capacity is held
# back than the platform's default, and least on M7, whose wires run straight.
set_global_routing_layer_adjustment M2-M6 $::env(TOP_GRT_ADJUSTMENT)
set_global_routing_layer_adjustment M7 $::env(TOP_GRT_ADJUSTMENT_M7)

global_route -congestion_report_file [results 5_1_congestion.rpt] -guide_file [results 5_1_grt.guide] -verbose
estimate_parasitics -global_routing
stage_report 5_1_grt_before_repair

# Tile clocks again, on the routed tree
global_route -start_incremental
source [file join [file dirname [info script]] tile_clock.tcl]
balance_tile_clocks 5_1_grt -global_routing

# Repair on global routes
repair_design
repair_timing -setup -setup_margin 0
repair_hold -hold_margin $::env(TOP_HOLD_MARGIN)
repair_shift_hold -global_routing
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file [results 5_1_congestion_repaired.rpt]
save_stage 5_1_grt

# Reports
estimate_parasitics -global_routing
stage_report 5_1_grt
