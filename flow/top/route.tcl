# tdr_top detailed route

source [file join [file dirname [info script]] libraries.tcl]
read_db [results 5_1_grt.odb]
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $::env(TOP_PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(TOP_FLOW_DONT_USE)
set_routing_layers -signal M2-M7 -clock M4-M7

detailed_route -output_drc [results 5_route_drc.rpt] -bottom_routing_layer M2 -top_routing_layer M7 \
    -droute_end_iter $::env(TOP_DRT_END_ITER) -verbose 1

# Repair on extracted wires
tool_hook routed_repair
save_stage 5_route
