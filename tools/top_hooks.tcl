# laypnr's own commands for the top's layout, sourced through TOP_TOOL_HOOKS

# Layers of nets, as a range
proc hook_wire_layers {range nets} {
    set_net_routing -layers $range [get_nets $nets]
    puts "wire layers: [llength $nets] nets on $range"
}

# Per-register summary of the setup misses at the slow corner
proc hook_failing_paths {file} {
    report_failing_paths -format tsv -bits -scene slow -file $file
}

# Hold repair that leaves every end that meets the margin as it is. By default the repair also aims
# ends that meet hold narrowly about 25 ps further: on the top's global route it put 13,201 buffers
# where 567 ends missed, most of them on port paths that met, at 30 to 40 ps of setup each at the
# slow corner. -hold_missed_only ends that padding, and -hold_beyond sets how far past the margin a
# missed end is taken.
proc hook_hold_repair {args} {
    repair_timing -hold -hold_missed_only -hold_beyond $::env(TOP_HOLD_BEYOND) {*}$args
}

# Setup repair on extracted wires after the detailed route, rerouting what it changes. Without
# -all_gains it stops at once, because the slack is too far from its target for new wires to pay.
# Its hold repair pads no end that meets the margin, as above.
proc hook_routed_repair {} {
    define_process_corner -ext_model_index 0 X
    repair_routed_timing -rounds 3 -all_gains \
        -extract_args "-ext_model_file $::env(TOP_PLATFORM_DIR)/rcx_patterns.rules" \
        -hold_margin $::env(TOP_HOLD_MARGIN) \
        -hold_args "-hold_missed_only -hold_beyond $::env(TOP_HOLD_BEYOND)" \
        -route_args "-bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter $::env(TOP_DRT_END_ITER)"
}
