# Top floorplan check: tile placement, channel widths, spine width and pin sides, read from a DEF.
# Usage: openroad -exit scripts/check_top_floorplan.tcl, with TOP_CHECK_DEF naming the DEF (default the
# floorplan's) and TOP_TECH_LEF, TOP_CELL_LEF, TOP_LVT_CELL_LEF and TOP_TILE_LEF set as for the flow.

set def_file [expr {[info exists ::env(TOP_CHECK_DEF)] ? $::env(TOP_CHECK_DEF) : "$::env(TOP_RESULTS)/2_floorplan.def"}]
foreach lef [list $::env(TOP_TECH_LEF) $::env(TOP_CELL_LEF) $::env(TOP_LVT_CELL_LEF) $::env(TOP_TILE_LEF)] {
    read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set failures 0
set checks 0
proc um {value} {
    format %.3f [expr {$value / double($::dbu)}]
}
proc fail {text} {
    incr ::failures
    if {$::failures <= 40} {
        puts "FAIL $text"
    }
}
proc pass {text} {
    puts "PASS $text"
}

# Limits
set max_channel_um 12.0
set tracks_per_um 45.0
set top_signal_layers {M2 M3 M4 M5 M6 M7}

# Tiles
set tiles {}
for {set k 0} {$k < 8} {incr k} {
    set inst [$block findInst u_tile$k]
    if {$inst eq "NULL"} {
        fail "tile u_tile$k is missing"
        continue
    }
    if {[[$inst getMaster] getName] ne "tdr_tile"} {
        fail "u_tile$k is a [[$inst getMaster] getName], not a tdr_tile"
    }
    if {[$inst getOrient] ne "R0"} {
        fail "u_tile$k is in [$inst getOrient], not R0"
    }
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        fail "u_tile$k is not placed"
    }
    lappend tiles $inst
}
incr checks
if {[llength $tiles] != 8} {
    puts "check: [llength $tiles] of 8 tiles found"
    puts "check: FAILED with $failures faults"
    exit 1
}
proc box {k} {
    [lindex $::tiles $k] getBBox
}

# Columns and channels
foreach column {0 1} {
    set x [[box [expr {4 * $column}]] xMin]
    for {set row 0} {$row < 4} {incr row} {
        set k [expr {4 * $column + $row}]
        if {[[box $k] xMin] != $x} {
            fail "u_tile$k is not in line with its column (x [um [[box $k] xMin]] against [um $x])"
        }
        if {$row > 0} {
            set channel [expr {[[box $k] yMin] - [[box [expr {$k - 1}]] yMax]}]
            if {$channel < 0} {
                fail "u_tile$k overlaps u_tile[expr {$k - 1}]"
            } elseif {$channel > $max_channel_um * $dbu} {
                fail "channel below u_tile$k is [um $channel] um, over $max_channel_um um"
            } else {
                puts "check: channel below u_tile$k [um $channel] um"
            }
        }
    }
}
incr checks
set spine_x0 [[box 0] xMax]
set spine_x1 [[box 4] xMin]
if {$spine_x1 <= $spine_x0} {
    fail "the east column does not lie east of the west column"
}
set die [$block getDieArea]
puts "check: die [um [$die dx]] x [um [$die dy]] um, spine [um [expr {$spine_x1 - $spine_x0}]] um"

# Pins
# The tile that a port serves follows from its bit: every PHY and TSV bus is the tiles' buses side
# by side, tile 0 lowest, and the test bus is split between the columns.
set widths {}
foreach bterm [$block getBTerms] {
    if {[regexp {^(.*)\[([0-9]+)\]$} [$bterm getName] -> base bit]} {
        if {![dict exists $widths $base] || [dict get $widths $base] <= $bit} {
            dict set widths $base [expr {$bit + 1}]
        }
    }
}
proc expected {name} {
    if {![regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
        return {spine_south}
    }
    set width [dict get $::widths $base]
    if {[string match {tbus_*} $base]} {
        set column [expr {$bit / ($width / 2)}]
        return [expr {$base eq "tbus_in" ? [list south [expr {4 * $column}]] : [list north [expr {4 * $column + 3}]]}]
    }
    if {![string match {phy_*} $base] && ![string match {tsv_*} $base]} {
        return {spine_south}
    }
    set k [expr {$bit / ($width / 8)}]
    set west_column [expr {$k < 4}]
    set phy [string match {phy_*} $base]
    if {$phy && $west_column} {
        return [list west $k]
    }
    if {!$phy && !$west_column} {
        return [list east $k]
    }
    return [expr {$k % 4 < 2 ? [list spine_south $k] : [list spine_north $k]}]
}

# Pins that a port net reaches, also through the port's own buffer once the layout has placed one
proc port_reach {net} {
    set reached {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            foreach other [$inst getITerms] {
                set other_net [$other getNet]
                if {$other_net ne "NULL" && $other_net ne $net && [$other_net getSigType] ni {POWER GROUND}} {
                    lappend reached {*}[$other_net getITerms]
                }
            }
        } else {
            lappend reached $iterm
        }
    }
    return $reached
}

set counts {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
        fail "$name has no pin"
        continue
    }
    set shape [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [[$shape getTechLayer] getName]
    if {$layer ni $top_signal_layers} {
        fail "$name is on $layer, outside [join $top_signal_layers {, }]"
    }
    lassign [expected $name] side k
    dict incr counts $side
    set x0 [$shape xMin]
    set x1 [$shape xMax]
    set y0 [$shape yMin]
    set y1 [$shape yMax]
    switch $side {
        west - east {
            set box [box $k]
            set on_edge [expr {$side eq "west" ? $x0 == [$die xMin] : $x1 == [$die xMax]}]
            if {!$on_edge || $y0 < [$box yMin] || $y1 > [$box yMax]} {
                fail "$name at ([um $x0], [um $y0]) is not on the $side edge beside u_tile$k"
            }
        }
        south - north {
            set on_edge [expr {$side eq "south" ? $y0 == [$die yMin] : $y1 == [$die yMax]}]
            set target ""
            foreach iterm [port_reach [$bterm getNet]] {
                if {[$iterm getInst] eq [lindex $tiles $k]} {
                    set target [$iterm getBBox]
                }
            }
            if {$target eq ""} {
                fail "$name does not reach u_tile$k"
            } elseif {!$on_edge || $x0 + $x1 != [$target xMin] + [$target xMax]} {
                fail "$name at ([um $x0], [um $y0]) is not on the $side edge in line with its pin on u_tile$k"
            }
        }
        spine_south - spine_north {
            set on_edge [expr {$side eq "spine_south" ? $y0 == [$die yMin] : $y1 == [$die yMax]}]
            if {!$on_edge || $x0 < $spine_x0 || $x1 > $spine_x1} {
                fail "$name at ([um $x0], [um $y0]) is not on the [string range $side 6 end] edge within the spine"
            }
        }
    }
}
incr checks
dict for {side count} $counts {
    puts "check: $count ports $side"
}

# Spine width against its wires
# Every spine-facing wire leaves along the spine, so the busier end sets the width.
set busiest 0
foreach side {spine_south spine_north} {
    if {[dict exists $counts $side]} {
        set busiest [expr {max($busiest, [dict get $counts $side])}]
    }
}
set needed [expr {$busiest / $tracks_per_um}]
set spine_um [expr {($spine_x1 - $spine_x0) / double($dbu)}]
incr checks
if {$spine_um < $needed} {
    fail "spine of [format %.1f $spine_um] um is narrower than the [format %.1f $needed] um that $busiest wires need"
} else {
    puts "check: spine [format %.1f $spine_um] um for $busiest wires at one end ([format %.1f $needed] um needed)"
}

if {$failures} {
    puts "check: FAILED with $failures faults in $def_file"
    exit 1
}
pass "top floorplan: tiles, channels, spine and [llength [$block getBTerms]] pins in $def_file"
exit 0
