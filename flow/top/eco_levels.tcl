# Clock levels and slacks shared by the ECO stages (eco.tcl, trim.tcl)

# Worst setup and hold slack of each scene
proc eco_summary {when} {
    set line "ECO $when:"
    foreach scene {slow fast shift_slow shift_fast} {
        set s [get_scene $scene]
        append line [format " %s setup %.1f hold %.1f ps;" $scene \
            [sta::time_sta_ui [sta::worst_slack_scene $s max]] [sta::time_sta_ui [sta::worst_slack_scene $s min]]]
    }
    puts $line
}

# The tiles by name; the tile's own late insertion from its Liberty goes with them
proc eco_tiles {} {
    set ::late_insertion [tile_insertion late]
    set ::tiles {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend ::tiles [$inst getName]
        }
    }
    set ::tiles [lsort $::tiles]
}

# Mean clock arrival at a tile's registers at the slow corner: its clock pin's late arrival and its
# own late insertion. On the parasitics of run top-38 this read 1.7 ps under the project check, which
# takes the mean over the tile's registers on the tile's own parasitics (282.6 ps).
proc tile_level {tile} {
    expr {[get_property [get_pins $tile/clk] arrival_max_rise] + $::late_insertion}
}

# Mean late arrival at the spine's registers and each tile's level, as the project's check reads them
proc eco_levels {} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock clk -clock_pins] {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    set levels [dict create spine [expr {$sum / $count}]]
    foreach tile $::tiles {
        dict set levels $tile [tile_level $tile]
    }
    return $levels
}

proc lowest_level {levels} {
    tcl::mathfunc::min {*}[dict values $levels]
}

proc level_spread {levels} {
    expr {[tcl::mathfunc::max {*}[dict values $levels]] - [lowest_level $levels]}
}

# A path that starts or ends at a port of the top
proc port_path {path_end} {
    set pins [[$path_end path] pins]
    expr {[get_property [lindex $pins 0] is_port] || [get_property [lindex $pins end] is_port]}
}

# Hold slack as sign-off reads it. Sign-off credits no common clock path on a port path, so the
# router's credit is taken off there.
proc signoff_hold_slack {path_end} {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {[port_path $path_end]} {
        set slack [expr {$slack - [sta::time_sta_ui [$path_end crpr]]}]
    }
    return $slack
}
