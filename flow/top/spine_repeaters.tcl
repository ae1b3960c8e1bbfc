# Repeater chains on the spine's through-wires

set block [ord::get_db_block]
set spine_x0 0
set spine_x1 [microns [[$block getDieArea] xMax]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        if {[microns [$box xMin]] < $spine_x1 / 2} {
            set spine_x0 [expr {max($spine_x0, [microns [$box xMax]])}]
        } else {
            set spine_x1 [expr {min($spine_x1, [microns [$box xMin]])}]
        }
    }
}
set channel_depth [expr {$::env(TOP_CHANNEL_UM) / 2}]
set repeater $::env(TOP_REPEATER)
set long_repeater $::env(TOP_REPEATER_LONG)
set long_wire $::env(TOP_REPEATER_LONG_UM)
set output_buffer $::env(TOP_REPEATER_AT_OUTPUT)
set spacing [dict create M3 $::env(TOP_REPEATER_SPACING_M3) M5 $::env(TOP_REPEATER_SPACING_M5) \
    M7 $::env(TOP_REPEATER_SPACING_M7)]
set first_step $::env(TOP_REPEATER_FIRST_UM)

proc box_center {box} {
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc point_along {route distance} {
    lassign [lindex $route 0] x0 y0
    foreach point [lrange $route 1 end] {
        lassign $point x1 y1
        set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$distance <= $leg && $leg > 0} {
            set share [expr {$distance / $leg}]
            return [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
        }
        set distance [expr {$distance - $leg}]
        lassign $point x0 y0
    }
    list $x0 $y0
}

# Chains
# Every spine-end port that serves one tile pin through its port buffer gets repeaters along the wire
# that pins.tcl laid out: up the spine on the port's track, then across to the tile's edge, or along the
# channel for a pin on a tile's south or north edge (the scan chains of tiles 0, 3, 4 and 7). Later
# repairs keep the chain as it is, since theirs were strings of small buffers that missed the top's share
# of the port budget by up to 170 ps. Hold repair alone may add to its nets.
set ::spine_chain_cells {}
set ::spine_inner_wires {}
set ::spine_lower_wires {}
set wires 0
set long_wires 0
set added 0
# The repairs keep off the long wires' repeater, which the chains alone use
unset_dont_use [get_lib_cells $long_repeater]
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND CLOCK}} continue
    set port_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set port_layer [[$port_box getTechLayer] getName]
    if {$port_layer ni {M3 M5 M7}} continue
    lassign [box_center $port_box] port_x port_y
    if {$port_x < $spine_x0 || $port_x > $spine_x1} continue

    # Port buffer and the tile pin behind it
    set port_iterms [[$bterm getNet] getITerms]
    if {[llength $port_iterms] != 1} continue
    set port_iterm [lindex $port_iterms 0]
    set port_buffer [$port_iterm getInst]
    if {[[$port_buffer getMaster] isBlock]} continue
    set inner {}
    foreach iterm [$port_buffer getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && $iterm ne $port_iterm} {
            set inner $iterm
        }
    }
    set wire [$inner getNet]
    if {[llength [$wire getITerms]] != 2} continue
    set tile_iterm {}
    foreach iterm [$wire getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set tile_iterm $iterm
        }
    }
    if {$tile_iterm eq ""} continue
    set tile [$tile_iterm getInst]
    set tile_box [$tile getBBox]
    set pin_box [$tile_iterm getBBox]
    lassign [box_center $pin_box] pin_x pin_y
    if {[$pin_box xMin] == [$tile_box xMin] || [$pin_box xMax] == [$tile_box xMax]} {
        set edge_x [microns [expr {[$pin_box xMin] == [$tile_box xMin] ? [$tile_box xMin] : [$tile_box xMax]}]]
        set route [list [list $port_x $port_y] [list $port_x $pin_y] [list $edge_x $pin_y]]
    } elseif {[$pin_box yMin] == [$tile_box yMin] || [$pin_box yMax] == [$tile_box yMax]} {
        set run_y [expr {[$pin_box yMin] == [$tile_box yMin] ? $pin_y - $channel_depth : $pin_y + $channel_depth}]
        set route [list [list $port_x $port_y] [list $port_x $run_y] [list $pin_x $run_y] [list $pin_x $pin_y]]
    } else {
        continue
    }
    set length 0.0
    foreach from [lrange $route 0 end-1] to [lrange $route 1 end] {
        set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    }
    set step [dict get $spacing $port_layer]
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set cell [expr {$length > $long_wire ? $long_repeater : $repeater}]
    if {$cell eq $long_repeater} {
        incr long_wires
    }

    # Repeater places, from the driver
    # The first step is shortened by up to a third, in 15 steps from wire to wire, so that the
    # repeaters of neighbouring wires, and their via stacks, do not stand in one row.
    set stagger [expr {($wires % 15) / 45.0 * $step}]
    set places {}
    if {$input} {
        set distance [expr {$step - $stagger}]
        set from_port $route
    } else {
        set from_port [lreverse $route]
        if {$length > 2 * $first_step} {
            lappend places [point_along $from_port $first_step]
        }
        set distance [expr {$first_step + $step - $stagger}]
    }
    while {$distance < $length - 0.25 * $step} {
        lappend places [point_along $from_port $distance]
        set distance [expr {$distance + $step}]
    }

    # Port buffer
    # An input's buffer drives the first stretch of the wire, an output's only the port. Global placement
    # puts it between the port and the chain, so that the buffers of neighbouring ports, and their via
    # stacks, spread along the spine end rather than crowd its edge.
    replace_cell [$port_buffer getName] [expr {$input ? $cell : $output_buffer}]
    set chain [list [$port_buffer getName]]

    # Chain, built from the load end
    if {$input} {
        set load [$tile getName]/[[$tile_iterm getMTerm] getName]
    } else {
        set load [$port_buffer getName]/[[$inner getMTerm] getName]
    }
    foreach place [lreverse $places] {
        set new [insert_buffer -buffer_cell $cell -load_pins [get_pins $load] -location $place \
            -buffer_name spine_repeater -net_name spine_wire]
        set load [get_full_name $new]/A
        lappend chain [get_full_name $new]
        lappend ::spine_chain_cells [$block findInst [get_full_name $new]]
        incr added
    }

    # The chain is held, cells and nets
    set nets {}
    foreach cell_name $chain {
        set cell [$block findInst $cell_name]
        set_dont_touch [get_cells $cell_name]
        foreach iterm [$cell getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend nets [$net getName]
            }
        }
    }
    set_dont_touch [get_nets [lsort -unique $nets]]

    # The stretches between two repeaters of an M7 wire are kept to TOP_REPEATER_INNER_LAYERS, so that
    # the global route does not hand them to M3 where M7 is full. The stretches that meet a port buffer
    # or a tile pin stay free: with every stretch held, the detailed route began with over 400,000
    # violations and did not close.
    #
    # The wires of M5 and M3 ports keep off M7 (TOP_REPEATER_LOWER_LAYERS), past the port net. Left
    # free, they took 263 mm of M7 against the M7 wires' own 377 mm, and pushed the M7 wires, which
    # are the longest, onto M5 for 302 mm: the far tiles' inputs ran four fifths of each stretch on M5
    # and missed by up to 57 ps at sign-off (run top-9).
    if {$port_layer ne "M7"} {
        foreach net_name [lsort -unique $nets] {
            if {[llength [[$block findNet $net_name] getBTerms]] == 0} {
                lappend ::spine_lower_wires $net_name
            }
        }
    } else {
        foreach net_name [lsort -unique $nets] {
            set inner 1
            foreach iterm [[$block findNet $net_name] getITerms] {
                if {![string match spine_repeater* [[$iterm getInst] getName]]} {
                    set inner 0
                }
            }
            if {$inner} {
                lappend ::spine_inner_wires $net_name
            }
        }
    }
    incr wires
}
set_dont_use [get_lib_cells $long_repeater]
puts "spine repeaters: $wires wires ($long_wires longer than $long_wire um, on $long_repeater),\
    $added repeaters, [llength $::spine_inner_wires] stretches between repeaters on M7 wires,\
    [llength $::spine_lower_wires] stretches of M5 and M3 wires"
