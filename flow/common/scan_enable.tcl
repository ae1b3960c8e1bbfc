# scan_en in mode shift at one corner, on a level's final layout: its worst setup and hold paths

foreach lef $::env(SCAN_ENABLE_LEFS) {
    read_lef $lef
}
foreach lib $::env(SCAN_ENABLE_LIBS) {
    read_liberty $lib
}
read_db $::env(SCAN_ENABLE_ODB)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) shift
read_sdc $::env(SCAN_ENABLE_SDC)
source $::env(SCAN_ENABLE_PLATFORM_DIR)/setRC.tcl
read_spef $::env(SCAN_ENABLE_SPEF)

# A held or unclocked scan_en leaves no path from the port, and that fails here as a miss does.
set corner $::env(SCAN_ENABLE_CORNER)
set report $::env(SCAN_ENABLE_REPORT)
set summary {}
set failed 0
file delete $report
foreach delay {max min} {
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    set paths [find_timing_paths -from [get_ports scan_en] -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
        lappend summary "$check none"
        set failed 1
        continue
    }
    set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
    if {$slack > 1e6} {
        lappend summary "$check unconstrained"
        set failed 1
        continue
    }
    lappend summary [format "%s %.1f ps to %s" $check $slack [get_full_name [[lindex $paths 0] pin]]]
    if {$slack < 0} {
        set failed 1
    }
    report_checks -from [get_ports scan_en] -path_delay $delay -format full_clock_expanded -digits 1 >> $report
}
puts "scan_en in mode shift, corner $corner: [join $summary {, }]"
if {$failed} {
    error "scan_en is untimed or missed in mode shift at corner $corner"
}
