# Stage reports: slack at each corner, clock arrival at the tiles, worst paths, limits

proc stage_report {stage} {
    set report [results ${stage}_timing.rpt]
    set out [open $report w]

    # Slack by corner
    foreach scene [sta::scenes] {
        set name [$scene name]
        puts $out [format "%s corner %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
            $stage $name [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    }

    # Clock at the tiles
    # Late and early rise arrival of clk at each tile pin, beside the mean over the spine's registers.
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        foreach name $::env(TOP_CORNERS) {
            set line [format "%s corner %s: spine registers mean %.1f ps; tile clk pins" $stage $name \
                [mean_clock_arrival clk $name]]
            foreach k {0 1 2 3 4 5 6 7} {
                with_output_to_variable text {report_arrival -scene $name -digits 1 u_tile$k/clk}
                if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
                    append line " u_tile$k $early/$late"
                } else {
                    append line " u_tile$k none"
                }
            }
            puts $out $line
        }
    }
    close $out

    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $report
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        report_clock_skew -include_internal_latency >> $report
        report_clock_latency -include_internal_latency >> $report
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    report_design_area >> $report
    tool_hook failing_paths [results ${stage}_failing.tsv]
    puts [exec grep "^$stage corner" $report]
}
