# Technology, cells and the tile abstract

read_lef $::env(TOP_TECH_LEF)
read_lef $::env(TOP_CELL_LEF)
read_lef $::env(TOP_LVT_CELL_LEF)
read_lef $::env(TOP_SLVT_CELL_LEF)
read_lef $::env(TOP_TILE_LEF)

# Corners
# The floorplan and placement time the slow corner alone. From the clock tree on, TOP_CORNERS names
# the corners that are repaired together (slow fast).
set corners {slow}
if {[info exists ::env(TOP_CORNERS)]} {
    set corners $::env(TOP_CORNERS)
}
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach corner $corners {
    set corner_name [string toupper $corner]
    set libs [concat $::env(TOP_${corner_name}_LIBS) $::env(TOP_LVT_${corner_name}_LIBS) \
        $::env(TOP_SLVT_${corner_name}_LIBS)]
    set tile_lib $::env(TOP_TILE_${corner_name}_LIB)
    if {[file exists $tile_lib]} {
        lappend libs $tile_lib
    } elseif {[llength $corners] > 1} {
        error "no tile Liberty at $tile_lib for corner $corner"
    } else {
        puts "WARNING: no tile Liberty at $tile_lib; the tiles are not timed"
    }
    foreach lib $libs {
        if {[llength $corners] > 1} {
            read_liberty -corner $corner $lib
        } else {
            read_liberty $lib
        }
    }
}

proc results {name} {
    file mkdir $::env(TOP_RESULTS)
    return [file join $::env(TOP_RESULTS) $name]
}

proc microns {dbu} {
    expr {$dbu / double([[[ord::get_db] getTech] getDbUnitsPerMicron])}
}

proc dbu {microns} {
    expr {round($microns * [[[ord::get_db] getTech] getDbUnitsPerMicron])}
}

# Violations that a detailed route's report lists
proc route_violations {report} {
    set file [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
    return $count
}

proc save_stage {name} {
    write_db [results $name.odb]
    write_def [results $name.def]
}

# Router hooks
# Steps that need the router's own commands are procs hook_NAME in the file that TOP_TOOL_HOOKS names.
if {[info exists ::env(TOP_TOOL_HOOKS)]} {
    source $::env(TOP_TOOL_HOOKS)
}

proc tool_hook {name args} {
    if {[info commands ::hook_$name] eq ""} {
        error "no router hook $name: TOP_TOOL_HOOKS must name the file that defines hook_$name"
    }
    ::hook_$name {*}$args
}

# Hold repair
# The nets of the spine's repeater chains are held for every other repair, and opened for hold repair
# alone, so that hold buffers can still go on the shortest of them.
proc repair_hold {args} {
    set held {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isDoNotTouch]} {
            lappend held [$net getName]
        }
    }
    if {[llength $held]} {
        unset_dont_touch [get_nets $held]
    }
    if {$::env(TOP_HOLD_DONT_USE) ne ""} {
        set_dont_use [get_lib_cells $::env(TOP_HOLD_DONT_USE)]
    }
    tool_hook hold_repair -max_buffer_percent $::env(TOP_HOLD_BUFFER_PERCENT) {*}$args
    if {$::env(TOP_HOLD_DONT_USE) ne ""} {
        unset_dont_use [get_lib_cells $::env(TOP_HOLD_DONT_USE)]
        set_dont_use $::env(TOP_FLOW_DONT_USE)
    }
    if {[llength $held]} {
        set_dont_touch [get_nets $held]
    }
}

# Shift mode
# The flow's constraints are those of func, in the mode named func, which set_mode must name before
# they are read. The shift constraints clock the AXI registers from scan_clk through the divider's gate
# and time the ports against the scan clock's mean, so hold there is repaired with them loaded as a
# second mode, at the slow and the fast corner.
proc load_shift_mode {} {
    set_mode shift
    foreach corner {slow fast} {
        set name [string toupper $corner]
        define_scene shift_$corner -mode shift -liberty [concat $::env(TOP_${name}_LIBS) \
            $::env(TOP_LVT_${name}_LIBS) $::env(TOP_SLVT_${name}_LIBS) $::env(TOP_TILE_${name}_LIB)]
    }
    read_sdc $::env(TOP_SHIFT_SDC)
    set_mode func
}

proc setup_summary {} {
    set scene [get_scene slow]
    format "setup WNS %.1f ps TNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
}

# Hold in shift mode, then func setup at the slow corner again
# The repair after routing sees func alone, and repairs here leave ends that meet the margin as they
# are, so shift mode keeps a wider margin of its own (TOP_SHIFT_HOLD_MARGIN): with the func margin,
# three shift ends missed by up to 2 ps at sign-off (run top-14).
proc repair_shift_hold {estimate} {
    set before [setup_summary]
    load_shift_mode
    estimate_parasitics $estimate
    repair_hold -hold_margin $::env(TOP_SHIFT_HOLD_MARGIN)
    puts "shift hold repair: func $before before, [setup_summary] after"
}

# Legalizes the placed cells other than those given, which stay where they are
proc legalize_around {locked} {
    foreach inst $locked {
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
