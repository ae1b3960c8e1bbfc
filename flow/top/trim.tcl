# tdr_top tile clock trim on the ECO's routed database
#
# A tile whose port paths still miss TOP_TRIM_SETUP_MARGIN_PS of setup at the slow corner, or miss
# TOP_ECO_HOLD_MARGIN of hold at the fast corner in either mode, gets the threshold (R, L or SL) for
# each clock buffer that serves it alone that gives the best of its worst input and output setup
# slack and its hold, each over its margin,
# read on OpenROAD's extraction of the routed wires as sign-off reads them (the common clock path's
# credit taken off the hold of port paths), with the clock levels kept within TOP_ECO_CLOCK_SPREAD_PS
# of one another.
# One threshold step moves a tile's clock by a few picoseconds, where the ECO's smallest delay buffer
# adds about 20. A cell that changes only its threshold keeps its footprint and pins, so no wire
# changes. The first pass also lists the worst stretches on the paths that still miss, to be routed
# again (TOP_TRIM_REROUTE). Each pass reads stage TOP_TRIM_FROM and writes TOP_TRIM_TO.

source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] tile_clock.tcl]
source [file join [file dirname [info script]] eco_levels.tcl]
set from $::env(TOP_TRIM_FROM)
read_db [results $from.odb]
set_mode func
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $::env(TOP_PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(TOP_FLOW_DONT_USE)
load_shift_mode
read_spef [results ${from}_rcx.spef]
eco_tiles
eco_summary "before the clock trim"

set spread [reference_spread]
set spread_limit $::env(TOP_ECO_CLOCK_SPREAD_PS)
set hold_margin $::env(TOP_ECO_HOLD_MARGIN)
set setup_margin $::env(TOP_TRIM_SETUP_MARGIN_PS)

# The clock buffers that serve a tile alone, nearest its clock pin first: the tree's own and the delay
# buffers, back from the pin while each drives nothing else. Their thresholds change the tile's clock
# and no other.
proc private_buffers {tile} {
    set buffers {}
    set net [[[[ord::get_db_block] findInst $tile] findITerm clk] getNet]
    while {1} {
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$driver eq "" || $loads != 1 || [llength [$net getBTerms]]} break
        if {![regexp {^(BUF\w+_ASAP7_75t)_(R|L|SL)$} [[$driver getMaster] getName] -> base]} break
        lappend buffers [list $driver [lmap vt {R L SL} { string cat ${base}_ $vt }]]
        set net [[$driver findITerm A] getNet]
    }
    return $buffers
}

# Worst hold slack at the fast corner in both modes on the paths into and out of a tile
proc tile_hold {tile} {
    set inputs [get_pins -of_objects [get_cells $tile] -filter "direction == input"]
    set outputs [get_pins -of_objects [get_cells $tile] -filter "direction == output"]
    set worst none
    foreach scene {fast shift_fast} {
        foreach paths [list \
                [find_timing_paths -to $inputs -scene $scene -path_delay min -group_path_count 20] \
                [find_timing_paths -through $outputs -scene $scene -path_delay min -group_path_count 20]] {
            foreach path $paths {
                set slack [signoff_hold_slack $path]
                if {$worst eq "none" || $slack < $worst} {
                    set worst $slack
                }
            }
        }
    }
    return $worst
}

proc set_master {inst cell} {
    if {[[$inst getMaster] getName] ne $cell} {
        $inst setDoNotTouch 0
        replace_cell [$inst getName] $cell
        $inst setDoNotTouch 1
    }
}

# Every choice of one cell for each buffer, with the level that the single changes add up to
proc choices {buffers deltas} {
    set all [list [list {} 0.0]]
    foreach buffer $buffers {
        lassign $buffer inst cells
        set next {}
        foreach choice $all {
            lassign $choice picked sum
            foreach cell $cells {
                lappend next [list [concat $picked [list $cell]] \
                    [expr {$sum + [dict get $deltas $inst $cell]}]]
            }
        }
        set all $next
    }
    return $all
}

# A tile is trimmed where its port paths miss the setup margin, where its hold is under its margin, or
# where it stands latest or earliest while the levels spread over the limit; a second round takes up
# the tiles that the spread of the others held back in the first. It aims at the level that balances its input
# and output slack (earlier where hold is short), within the spread limit of the other levels, and
# the choices whose added single changes come nearest that are timed in full.
set swapped 0
set candidates $::env(TOP_TRIM_CANDIDATES)
foreach round {1 2} {
    foreach tile $tiles {
        lassign [tile_slacks $tile $spread] in_slack out_slack
        if {$in_slack eq "none" || $out_slack eq "none"} continue
        set levels [eco_levels]
        set extreme [expr {[level_spread $levels] > $spread_limit && [dict get $levels $tile] in \
            [list [lowest_level $levels] [tcl::mathfunc::max {*}[dict values $levels]]]}]
        set hold [tile_hold $tile]
        if {min($in_slack, $out_slack) >= $setup_margin && !$extreme && $hold >= $hold_margin} continue
        set buffers [private_buffers $tile]
        set start [lmap buffer $buffers { [[lindex $buffer 0] getMaster] getName }]
        set base [tile_level $tile]
        set deltas {}
        foreach buffer $buffers {
            lassign $buffer inst cells
            set own [[$inst getMaster] getName]
            foreach cell $cells {
                set_master $inst $cell
                dict set deltas $inst $cell [expr {[tile_level $tile] - $base}]
            }
            set_master $inst $own
        }
        set others [dict remove [eco_levels] $tile]
        set high [expr {[lowest_level $others] + $spread_limit}]
        set low [expr {[tcl::mathfunc::max {*}[dict values $others]] - $spread_limit}]
        set aim [expr {$base + ($out_slack - $in_slack) / 2.0}]
        if {$hold < $hold_margin} {
            # An earlier clock for the tile's input hold, which gained about a third of each picosecond
            # of level at SS (run top-46)
            set aim [expr {min($aim, $base - 3.0 * ($hold_margin - $hold))}]
        }
        set aim [expr {min($high, max($low, $aim))}]
        puts [format "trim: %s at %.1f ps, inputs %.1f outputs %.1f ps, %d buffers of its own,\
            aim %.1f ps (%.1f to %.1f)" $tile $base $in_slack $out_slack [llength $buffers] $aim $low $high]
        set ranked [lsort -real -index 0 [lmap choice [choices $buffers $deltas] {
            lassign $choice cells sum
            list [expr {abs($base + $sum - $aim)}] $cells
        }]]
        set best ""
        foreach cells [concat [list $start] \
                [lmap entry [lrange $ranked 0 [expr {$candidates - 1}]] { lindex $entry 1 }]] {
            foreach buffer $buffers cell $cells {
                set_master [lindex $buffer 0] $cell
            }
            lassign [tile_slacks $tile $spread] in_slack out_slack
            set levels [eco_levels]
            set hold [tile_hold $tile]
            set worst [expr {min($in_slack - $setup_margin, $out_slack - $setup_margin,
                $hold - $hold_margin)}]
            set fits [expr {[level_spread $levels] <= $spread_limit}]
            puts [format "trim: %s %s: inputs %.1f outputs %.1f ps, level %.1f ps, spread %.1f ps,\
                hold %.1f ps%s" $tile [join $cells " "] $in_slack $out_slack [dict get $levels $tile] \
                [level_spread $levels] $hold [expr {$fits ? "" : " (out of bounds)"}]]
            if {$fits && ($best eq "" || $worst > [lindex $best 1] + 0.05)} {
                set best [list $cells $worst]
            }
        }
        if {$best eq ""} {
            puts "trim: [expr {$round == 1 ? {} : {WARNING: }}]no choice for $tile keeps the levels within\
                $spread_limit ps in round $round; it keeps its cells"
            set best [list $start none]
        }
        foreach buffer $buffers cell [lindex $best 0] before $start {
            set_master [lindex $buffer 0] $cell
            if {$cell ne $before} {
                incr swapped
            }
        }
        puts "trim: $tile takes [join [lindex $best 0] { }], worst of its setup and hold over the margin\
            [lindex $best 1] ps"
    }
}
set levels [eco_levels]
puts [format "trim: %d buffers changed; levels spread over %.1f ps (%s)" $swapped [level_spread $levels] \
    [join [lmap {name level} $levels { format "%s %.1f" $name $level }] ", "]]
eco_summary "after the clock trim"

# Stretches to route again
# A chain stretch on a path that still misses, with a slew over TOP_TRIM_REROUTE_SLEW_PS at its far
# end, is listed in STAGE_reroute.txt, and reroute.tcl routes it anew. So is a stretch whose wire runs
# over TOP_TRIM_REROUTE_DETOUR times the distance between its pins, on a path with less than
# TOP_TRIM_REROUTE_MARGIN_PS of slack, since this reading of output paths is a few ps off sign-off's.
# An output port path counts as tile_slacks reads it.
set reroute_limit $::env(TOP_TRIM_REROUTE_SLEW_PS)
set detour_limit $::env(TOP_TRIM_REROUTE_DETOUR)
set reroute_margin $::env(TOP_TRIM_REROUTE_MARGIN_PS)
set reroute {}
set respace {}

# Repeaters of a chain on a path under the setup margin, spaced evenly between its fixed ends. Each
# keeps its x and moves along the spine, to where its share of the chain's length ends; reroute.tcl
# places and routes them. At fixed spacing the last stretch to a tile pin can be half as long as the
# others, and the wire's delay grows with the square of a stretch.
proc respace_chain {pins} {
    upvar respace respace
    set repeaters {}
    set first -1
    set last -1
    for {set i 0} {$i < [llength $pins]} {incr i} {
        set pin [lindex $pins $i]
        if {[get_property $pin is_port]} continue
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {![string match spine_repeater* [$inst getName]]} continue
        if {$first < 0} { set first $i }
        set last $i
        if {[lsearch -exact $repeaters $inst] < 0} { lappend repeaters $inst }
    }
    if {[llength $repeaters] == 0 || $first == 0 || $last == [llength $pins] - 1} return
    if {[dict exists $respace [[lindex $repeaters 0] getName]]} return
    set from [sta::sta_to_db_pin [lindex $pins [expr {$first - 1}]]]
    set to [sta::sta_to_db_pin [lindex $pins [expr {$last + 1}]]]
    if {$from eq "NULL" || $to eq "NULL"} return
    lassign [$from getAvgXY] found x0 y0
    lassign [$to getAvgXY] found x1 y1
    set points [list [list $x0 $y0]]
    foreach inst $repeaters {
        set box [$inst getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] \
            [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    lappend points [list $x1 $y1]
    set stretches {}
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
        lappend stretches [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
    }
    set length [tcl::mathop::+ {*}$stretches]
    set share [expr {double($length) / [llength $stretches]}]
    if {[tcl::mathfunc::max {*}$stretches] <= $::env(TOP_TRIM_RESPACE_RATIO) * $share} return
    set direction [expr {$y1 >= $y0 ? 1 : -1}]
    set k 0
    foreach inst $repeaters point [lrange $points 1 end-1] {
        incr k
        set x [lindex $point 0]
        set y [expr {round($y0 + $direction * ($k * $share - abs($x - $x0)))}]
        dict set respace [$inst getName] [list $x $y]
    }
    set lengths [lmap stretch $stretches { format %.1f [expr {$stretch / 1000.0}] }]
    puts [format "trim: chain of %s respaced, stretches %s um, each %.1f um now" \
        [[lindex $repeaters 0] getName] [join $lengths " "] [expr {$share / 1000.0}]]
}

set tile_inputs [get_pins -of_objects [get_cells $tiles] -filter "direction == input"]
set tile_outputs [get_pins -of_objects [get_cells $tiles] -filter "direction == output"]
if {$::env(TOP_TRIM_REROUTE)} {
    foreach path_end [concat \
            [find_timing_paths -to $tile_inputs -path_delay max -scene slow -group_path_count 2000 \
                -slack_max $reroute_margin] \
            [find_timing_paths -through $tile_outputs -path_delay max -scene slow -group_path_count 2000 \
                -slack_max $reroute_margin]] {
        set slack [sta::time_sta_ui [$path_end slack]]
        if {[get_property [$path_end pin] is_port]} {
            set slack [expr {$slack + $spread - [sta::time_sta_ui [$path_end crpr]]}]
        }
        if {$slack >= $reroute_margin} continue
        if {$slack < $setup_margin} {
            respace_chain [[$path_end path] pins]
        }
        foreach pin [[$path_end path] pins] {
            if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} continue
            set iterm [sta::sta_to_db_pin $pin]
            set load [$iterm getInst]
            if {![string match spine_repeater* [$load getName]] && ![[$load getMaster] isBlock]} continue
            set net [$iterm getNet]
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                    set driver_pin $other
                }
            }
            if {$driver eq "" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} continue
            if {![string match spine_repeater* [$driver getName]] && \
                    ![string match input* [$driver getName]]} continue
            lassign [$driver_pin getAvgXY] found x0 y0
            lassign [$iterm getAvgXY] found x1 y1
            set distance [expr {max(1.0, (abs($x1 - $x0) + abs($y1 - $y0)) / 1000.0)}]
            set wire [expr {[[$net getWire] getLength] / 1000.0}]
            set slow [expr {$slack < 0 && [get_property $pin slew_max] > $reroute_limit}]
            if {!$slow && $wire <= $detour_limit * $distance} continue
            if {![dict exists $reroute [$net getName]]} {
                puts [format "trim: %s to route again (%.1f ps of slew at %s, %.1f um of wire for %.1f um)" \
                    [$net getName] [get_property $pin slew_max] [get_full_name $pin] $wire $distance]
            }
            dict set reroute [$net getName] $net
        }
    }
}
puts "trim: [dict size $reroute] stretches to route again"
set file [open [results $::env(TOP_TRIM_TO)_reroute.txt] w]
puts $file [join [dict keys $reroute] "\n"]
close $file
set file [open [results $::env(TOP_TRIM_TO)_respace.txt] w]
dict for {name place} $respace {
    puts $file "$name $place"
}
close $file
save_stage $::env(TOP_TRIM_TO)
