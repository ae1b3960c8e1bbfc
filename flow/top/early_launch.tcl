# Early launch: registers moved up the clock tree, for paths that leave them with too little time
#
# The reset pipeline's last stage drives the synchronous reset of the ring master and the counter
# totals, which spread over the whole spine. Its clock came from one of the deepest leaves (842 ps at
# SS) and its fanout from the shallowest, with 146 ps between them and 800 ps of buffered reset wire,
# and its paths missed by up to 82 ps at sign-off (run top-5 in the run records). Its input comes
# straight from the stage before it, so it can take its clock earlier. Each register named in
# TOP_EARLY_LAUNCH (a pattern and an advance in ps, in pairs) is moved to the clock net of the tree
# whose driver is nearest to it among those that arrive at SS up to 40 ps before its own arrival
# less that advance, or else to the latest one before it. Hold on its paths is repaired
# afterwards, with the rest.

proc clock_arrival_slow {pin} {
    with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2.0}
}

proc launch_early {pattern advance} {
    set block [ord::get_db_block]
    set cells [get_cells $pattern]
    if {[llength $cells] == 0} {
        error "early launch: no register matches $pattern"
    }
    # Outputs of the tree's buffers with their arrival
    set taps {}
    foreach inst [$block getInsts] {
        if {![string match clkbuf* [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set arrival [clock_arrival_slow [$inst getName]/[[$iterm getMTerm] getName]]
            if {$arrival ne ""} {
                lappend taps [list [$iterm getNet] $arrival [$inst getLocation]]
            }
        }
    }
    foreach cell $cells {
        set name [get_full_name $cell]
        set inst [$block findInst $name]
        set clock_iterm [$inst findITerm CLK]
        set arrival [clock_arrival_slow $name/CLK]
        set target [expr {$arrival - $advance}]
        lassign [$inst getLocation] x y
        # The nearest tap within 40 ps before the target, else the latest one before it
        set best {}
        foreach tap $taps {
            lassign $tap net tap_arrival location
            if {$tap_arrival > $target} continue
            set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
            set key [list [expr {$tap_arrival < $target - 40.0}] [expr {$tap_arrival < $target - 40.0 ? -$tap_arrival : $distance}]]
            if {$best eq "" || [lindex $key 0] < [lindex $best 0 0]
                    || ([lindex $key 0] == [lindex $best 0 0] && [lindex $key 1] < [lindex $best 0 1])} {
                set best [list $key $net $tap_arrival $distance]
            }
        }
        if {$best eq ""} {
            error "early launch: no clock net at or before [format %.1f $target] ps for $name"
        }
        lassign $best key net tap_arrival distance
        $clock_iterm disconnect
        $clock_iterm connect $net
        puts [format "early launch: %s from %.1f ps to the net %s at %.1f ps, %.1f um away" $name $arrival \
            [$net getName] $tap_arrival [microns $distance]]
    }
}

foreach {pattern advance} $::env(TOP_EARLY_LAUNCH) {
    launch_early $pattern $advance
}
