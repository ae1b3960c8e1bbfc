# tdr_top ECO on the routed database: the misses that the repair after routing leaves, read on
# extracted wires as sign-off reads them, mended with few cells and routed again around the rest
#
# - Setup: a repeater chain that still misses at the slow corner takes TOP_REPEATER_LONG (same
#   footprint and pins, so its wires stay).
# - Tile clocks: a far tile whose inputs miss while its outputs have room takes a delay buffer in front
#   of its clock pin, within the project's limit on clock arrivals across levels.
# - Hold at the fast corner in both modes: the flow's hold repair, then a delay cell before the end pin
#   of each path from or to a port that misses by sign-off's reading, where that pin's setup slack at
#   the slow corner covers the cell. Sign-off credits no common clock path on a port path, so the
#   router's credit is taken off.
# - Slew at the slow corner: a chain stretch whose far end is over the limit gets a repeater midway, of
#   its driver's kind. Stretches are not split for setup: 17 of them beside tile 6 before the tile
#   clocks were trimmed, and 7 after it, each left the detailed route at over 2,700 violations. Nor
#   are they routed again here: 12 and then 5 stretches over 200 ps of slew on the paths that still
#   missed (run top-40, routed first, and top-41, not) took this stage's detailed route from about
#   1,850 and 800 violations to over 16,000. Routed alone from the trimmed database (reroute.tcl),
#   two of them came out clean.
#
# The parasitics are OpenROAD's extraction of the routed stage (extract.tcl), as sign-off's. The
# thresholds of the tiles' own clock buffers are set after this stage's route, on its wires
# (trim.tcl).
#
# Cells that stay are locked around the legalization; the nets of new, resized or moved cells are
# routed again.

source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] tile_clock.tcl]
source [file join [file dirname [info script]] eco_levels.tcl]
read_db [results 5_route.odb]
set_mode func
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $::env(TOP_PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(TOP_FLOW_DONT_USE)
set_routing_layers -signal M2-M7 -clock M4-M7
load_shift_mode

set block [ord::get_db_block]
# Parasitics from OpenROAD's extractor (extract.tcl), as sign-off extracts them
read_spef [results 5_route_rcx.spef]
set tiles [eco_tiles]

eco_summary before

# Cells as routed
set routed {}
foreach inst [$block getInsts] {
    dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental

# Setup: faster repeaters on the chains that still miss
set long_repeater $::env(TOP_REPEATER_LONG)
set swapped 0
set slow_cells {}
foreach path_end [find_timing_paths -path_delay max -scene slow -group_path_count 2000 -slack_max 0] {
    foreach pin [[$path_end path] pins] {
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {![string match spine_repeater* [$inst getName]] && ![string match input* [$inst getName]]} continue
        set master [[$inst getMaster] getName]
        if {[string match BUFx12f_* $master] && $master ne $long_repeater} {
            dict set slow_cells [$inst getName] $inst
        }
    }
}
unset_dont_use [get_lib_cells */$long_repeater]
foreach inst [dict values $slow_cells] {
    $inst setDoNotTouch 0
    replace_cell [$inst getName] $long_repeater
    $inst setDoNotTouch 1
    incr swapped
}
set_dont_use [get_lib_cells */$long_repeater]
puts "ECO setup: $swapped chain cells to $long_repeater"

# Tile clocks
# A far tile whose port inputs miss while its outputs have time to spare takes a later clock, from a
# delay buffer in front of its clock pin (of the three thresholds, the one that comes nearest the time
# wanted), as long as the mean arrivals at the spine's registers and at each tile's registers stay
# within TOP_ECO_CLOCK_SPREAD_PS of one another, read as the project's check reads them: late
# arrivals, the tile's own late insertion from its Liberty.
set spread_limit $::env(TOP_ECO_CLOCK_SPREAD_PS)
set clock_cells $::env(TOP_ECO_CLOCK_CELLS)

proc take_out_buffer {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# One delay buffer in front of a tile's clock pin: the cell that comes nearest the time wanted without
# passing it by more than the given excess or the level cap; none if each would
proc delay_tile {tile want cap excess} {
    set pin [get_pins $tile/clk]
    set place [clock_buffer_place $tile/clk]
    set before [tile_level $tile]
    set best ""
    foreach cell $::clock_cells {
        set new [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell -load_pins $pin -location $place \
            -buffer_name eco_clock_delay -net_name eco_clock]]
        set gain [expr {[tile_level $tile] - $before}]
        take_out_buffer $new
        set nearer [expr {$best eq "" || abs($gain - $want) < abs([lindex $best 1] - $want)}]
        if {$before + $gain <= $cap && $gain <= $want + $excess && $nearer} {
            set best [list $cell $gain]
        }
    }
    if {$best eq ""} {
        puts [format "ECO clock: no delay buffer fits %s (%.1f ps wanted, %.1f ps under the cap)" $tile $want \
            [expr {$cap - $before}]]
        return
    }
    lassign $best cell gain
    set new [insert_buffer -buffer_cell $cell -load_pins $pin -location $place \
        -buffer_name eco_clock_delay -net_name eco_clock]
    set_dont_touch [get_cells [get_full_name $new]]
    puts [format "ECO clock: %s later by %.1f ps (%s, %.1f ps wanted)" $tile $gain $cell $want]
}

# Targets: a tile whose inputs miss is made later until its input and output slacks meet, keeping
# 10 ps on its outputs; a tile earlier than the spine's mean whose inputs meet and whose outputs have
# 40 ps to spare is brought up to about that mean first, which leaves the far tiles more of the
# spread. No tile passes the lowest level, as it then stands, plus the spread limit.
set spread [reference_spread]
set levels [eco_levels]
set targets {}
foreach tile $tiles {
    lassign [tile_slacks $tile $spread] in_slack out_slack
    set level [dict get $levels $tile]
    set target $level
    if {$in_slack ne "none" && $out_slack ne "none"} {
        if {$in_slack < 0 && $out_slack > $in_slack + 10.0} {
            set target [expr {$level + min(($out_slack - $in_slack) / 2.0, $out_slack - 10.0)}]
        } elseif {$in_slack >= 0.0 && $out_slack >= 40.0} {
            set target [expr {max($level, min([dict get $levels spine], $level + $out_slack - 30.0))}]
        }
    }
    dict set targets $tile $target
    puts [format "ECO clock: %s at %.1f ps, inputs %s ps, outputs %s ps, target %.1f ps" $tile $level $in_slack \
        $out_slack $target]
}
foreach tile $tiles {
    set want [expr {[dict get $targets $tile] - [dict get $levels $tile]}]
    if {$want > 0 && [dict get $targets $tile] <= [dict get $levels spine]} {
        delay_tile $tile $want [expr {[dict get $levels spine] + 15.0}] 15.0
    }
}
foreach tile [lsort -command {apply {{a b} {
        expr {[dict get $::levels $a] < [dict get $::levels $b] ? -1 : 1}}}} $tiles] {
    set now [eco_levels]
    set cap [expr {[lowest_level $now] + $spread_limit}]
    set want [expr {min([dict get $targets $tile], $cap) - [dict get $now $tile]}]
    if {[dict get $targets $tile] > [dict get $levels spine] && $want >= 8.0} {
        delay_tile $tile $want $cap 5.0
    }
}
set levels [eco_levels]
puts [format "ECO clock: levels spread over %.1f ps at the slow corner (%s)" [level_spread $levels] \
    [join [lmap {name level} $levels { format "%s %.1f" $name $level }] ", "]]

# Hold behind the later tile clocks: the flow's hold repair on every path, then delay cells on the
# port paths as sign-off reads them
repair_hold -hold_margin $::env(TOP_HOLD_MARGIN)
eco_summary "after the tile clocks and hold repair"

set margin $::env(TOP_ECO_HOLD_MARGIN)
set delay_cell $::env(TOP_ECO_DELAY_CELL)
set cost $::env(TOP_ECO_DELAY_SETUP_PS)
set delays 0
set skipped 0
set dbu [$block getDbUnitsPerMicron]
set short {}
foreach scene {fast shift_fast} {
    foreach path_end [find_timing_paths -path_delay min -scene $scene -group_path_count 2000 \
            -slack_max [expr {$margin + 20.0}]] {
        if {![port_path $path_end]} continue
        set slack [signoff_hold_slack $path_end]
        set end [get_full_name [$path_end pin]]
        if {$slack < $margin && (![dict exists $short $end] || $slack < [lindex [dict get $short $end] 1])} {
            dict set short $end [list $scene $slack]
        }
    }
}
dict for {end miss} $short {
    lassign $miss scene slack
    set pin [get_pins $end]
    if {[get_property $pin slack_max] < $cost} {
        puts [format "ECO hold: no setup slack for a delay cell before %s (%s, %.1f ps)" $end $scene $slack]
        incr skipped
        continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set net [$iterm getNet]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    insert_buffer -buffer_cell $delay_cell -load_pins $pin -location [list $x $y] \
        -buffer_name eco_hold_delay -net_name eco_hold_net
    if {$held} {
        $net setDoNotTouch 1
    }
    incr delays
    puts [format "ECO hold: delay cell before %s (%s, %.1f ps with the common path's credit taken off)" \
        $end $scene $slack]
}
puts "ECO hold: $delays delay cells, $skipped ends without setup slack for one"

# Slew: a repeater midway in a stretch over the limit
set limit $::env(TOP_ECO_SLEW_PS)
set split 0
set over {}
foreach net [$block getNets] {
    if {![string match spine_wire* [$net getName]] || [llength [$net getITerms]] != 2} continue
    set driver ""
    set load ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { set load $iterm }
    }
    if {$driver eq "" || $load eq ""} continue
    set pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
    if {[get_property $pin slew_max] > $limit} {
        lappend over [list $net $driver $load $pin]
    }
}
foreach stretch $over {
    lassign $stretch net driver load pin
    lassign [$driver getAvgXY] ok x0 y0
    lassign [$load getAvgXY] ok x1 y1
    set load_inst [$load getInst]
    $net setDoNotTouch 0
    $load_inst setDoNotTouch 0
    set new [insert_buffer -buffer_cell [[[$driver getInst] getMaster] getName] -load_pins $pin \
        -location [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]] \
        -buffer_name eco_repeater -net_name eco_wire]
    $load_inst setDoNotTouch 1
    $net setDoNotTouch 1
    set_dont_touch [get_cells [get_full_name $new]]
    incr split
    puts "ECO slew: repeater midway in [$net getName]"
}
puts "ECO slew: $split stretches split"

# Legalize new and resized cells around the others
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $routed $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[lindex [dict get $routed $name] 0] ne [[$inst getMaster] getName]} continue
    lappend locked $inst
}
legalize_around $locked
check_placement -verbose

# Wires off every net whose pins were added or moved; a cell that changed only its threshold keeps
# its footprint and its wires
set added 0
set moved 0
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $routed $name]} {
        incr added
    } elseif {[lindex [dict get $routed $name] 1] ne [$inst getLocation]} {
        incr moved
    } else {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach name [dict keys $routed] {
    if {[$block findInst $name] eq "NULL"} {
        error "ECO removed $name"
    }
}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO: cells added $added, moved $moved, nets to route again [dict size $touched]"

global_route -end_incremental
detailed_route -output_drc [results 5_2_eco_drc.rpt] -bottom_routing_layer M2 -top_routing_layer M7 \
    -droute_end_iter $::env(TOP_DRT_END_ITER) -verbose 1
set open 0
foreach net [dict values $touched] {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr open
    }
}
if {$open} {
    error "ECO: $open nets are left without wires"
}
set violations [route_violations [results 5_2_eco_drc.rpt]]
if {$violations} {
    error "ECO: $violations routing violations, in [results 5_2_eco_drc.rpt]"
}
save_stage 5_2_eco
