# Worst paths of a signed-off layout, read as sign-off reads them: its netlist, parasitics and run-time
# libraries, the project's constraints

foreach lib $::env(WORST_LIBS) {
    read_liberty $lib
}
read_db $::env(WORST_ODB)
set divider [lindex [exec grep -m1 DIVIDER $::env(WORST_SPEF)] 1]
sta::set_path_divider $divider
read_spef $::env(WORST_SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $::env(WORST_SDC)

set report [open $::env(WORST_REPORT) w]
set count $::env(WORST_COUNT)
foreach delay $::env(WORST_DELAYS) {
    set paths [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        error "worst paths: no $delay path"
    }
    puts $report [format "%-4s %9s  %s -> %s" $delay slack_ps startpoint endpoint]
    foreach path [lrange $paths 0 [expr {$count - 1}]] {
        set points [[$path path] pins]
        set start [lindex $points 0]
        if {$start eq [$path pin]} {
            set start [lindex $points end]
        }
        puts $report [format "%-4s %9.1f  %s -> %s" $delay [sta::time_sta_ui [$path slack]] \
            [get_full_name $start] [get_full_name [$path pin]]]
    }
}
close $report
