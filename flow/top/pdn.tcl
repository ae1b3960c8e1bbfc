# tdr_top power grid: M1 to M6 for the top's rows, M7 to M9 over everything, bumps on M9

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Bump grid
# VDD and VSS bumps alternate on a 50 um checkerboard centred on the die. M8 and M9 repeat nine
# times a bump pitch, with a bump centre midway between a VDD and a VSS strap, so that every pad
# covers three straps of its own net.
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set bump_pitch $::env(TOP_BUMP_PITCH_UM)
set bump_columns [expr {int(($die_width - $::env(TOP_BUMP_PAD_UM)) / $bump_pitch) + 1}]
set bump_rows [expr {int(($die_height - $::env(TOP_BUMP_PAD_UM)) / $bump_pitch) + 1}]
set bump_x0 [expr {($die_width - ($bump_columns - 1) * $bump_pitch) / 2}]
set bump_y0 [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2}]
set strap_pitch [format %.3f [expr {$bump_pitch / 9.0}]]
set strap_width 1.6
proc first_strap {centre pitch} {
    set first [expr {$centre - $pitch / 4.0}]
    format %.3f [expr {$first - floor($first / $pitch) * $pitch}]
}
set m9_offset [first_strap $bump_x0 $strap_pitch]
set m8_offset [first_strap $bump_y0 $strap_pitch]

# M5 keep-outs, from the boxes that keepouts.tcl found in front of the tile pins
set m5 [$tech findLayer M5]
set blockages {}
foreach box $merged {
    lappend blockages [odb::dbObstruction_create $block $m5 {*}$box]
}
puts "pdn: [llength $blockages] M5 keep-outs in front of tile pins"

# Strap extensions beside the tiles
# The edge strips and the first microns of the spine beside each tile take M6 straps on the tile's
# own pattern, which keeps clear of the tile's M6 pins there; the core grid's M6 stays out of these
# areas. A strap that would still come near a tile pin is left out and counted. The spine margin
# is wider than one M7 pitch, so that both nets' M7 cross it.
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set extension_wires [dict create VDD [odb::dbSWire_create $vdd ROUTED] VSS [odb::dbSWire_create $vss ROUTED]]
set spine_reach [dbu 12.0]
set gap [dbu 0.2]
set pin_clearance [dbu 0.04]
set extended 0
set left_out 0
set strip_west 0
set strip_east [$die xMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set west_side [expr {[$box xMin] < [$die dx] / 2}]
    if {$west_side} {
        set strip_west [expr {max($strip_west, [$box xMin])}]
        set spans [list [list 0 [expr {[$box xMin] - $gap}] xMin] \
            [list [expr {[$box xMax] + $gap}] [expr {[$box xMax] + $spine_reach}] xMax]]
    } else {
        set strip_east [expr {min($strip_east, [$box xMax])}]
        set spans [list [list [expr {[$box xMin] - $spine_reach}] [expr {[$box xMin] - $gap}] xMin] \
            [list [expr {[$box xMax] + $gap}] [$die xMax] xMax]]
    }
    set pins {xMin {} xMax {}}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[$shape getTechLayer] ne $m6} continue
                if {[$shape xMin] == 0} {
                    dict lappend pins xMin [list [$shape yMin] [$shape yMax]]
                } elseif {[$shape xMax] == [$box dx]} {
                    dict lappend pins xMax [list [$shape yMin] [$shape yMax]]
                }
            }
        }
    }
    foreach span $spans {
        lassign $span x0 x1 side
        lappend blockages [odb::dbObstruction_create $block $m6 $x0 [$box yMin] $x1 [$box yMax]]
    }
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} continue
        set net_name [expr {[$mterm getSigType] eq "POWER" ? "VDD" : "VSS"}]
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[$shape getTechLayer] ne $m6} continue
                set y0 [expr {[$box yMin] + [$shape yMin]}]
                set y1 [expr {[$box yMin] + [$shape yMax]}]
                foreach span $spans {
                    lassign $span x0 x1 side
                    set clear 1
                    foreach pin [dict get $pins $side] {
                        lassign $pin p0 p1
                        if {[$box yMin] + $p1 + $pin_clearance > $y0 && [$box yMin] + $p0 - $pin_clearance < $y1} {
                            set clear 0
                        }
                    }
                    if {$clear} {
                        odb::dbSBox_create [dict get $extension_wires $net_name] $m6 $x0 $y0 $x1 $y1 STRIPE
                        incr extended
                    } else {
                        incr left_out
                    }
                }
            }
        }
    }
}
puts "pdn: $extended M6 strap extensions beside the tiles, $left_out left out beside tile pins"

# Edge strip M7
# Each edge strip gets its own pair of M7 straps down its middle, whatever the core pattern, and
# the core M7 stays out of the strips.
set m7_width [dbu 0.544]
set m7_gap [dbu 0.096]
foreach {x0 x1} [list 0 [expr {$strip_west - $gap}] [expr {$strip_east + $gap}] [$die xMax]] {
    set middle [expr {($x0 + $x1) / 2}]
    set vdd_x0 [expr {$middle - $m7_gap / 2 - $m7_width}]
    set vss_x0 [expr {$middle + $m7_gap / 2}]
    odb::dbSBox_create [dict get $extension_wires VDD] $m7 $vdd_x0 0 [expr {$vdd_x0 + $m7_width}] [$die yMax] STRIPE
    odb::dbSBox_create [dict get $extension_wires VSS] $m7 $vss_x0 0 [expr {$vss_x0 + $m7_width}] [$die yMax] STRIPE
    lappend blockages [odb::dbObstruction_create $block $m7 $x0 0 $x1 [$die yMax]]
}

# Channel M6
# Every channel between two tiles of a column gets its own M6 pair across its middle to feed its
# rows, whatever the core pattern, and the core M6 stays out of the channels.
set m6_width [dbu 0.288]
set m6_gap [dbu 0.096]
foreach k {0 1 2 4 5 6} {
    set lower [[$block findInst u_tile$k] getBBox]
    set upper [[$block findInst u_tile[expr {$k + 1}]] getBBox]
    set middle [expr {([$lower yMax] + [$upper yMin]) / 2}]
    set vdd_y0 [expr {$middle - $m6_gap / 2 - $m6_width}]
    set vss_y0 [expr {$middle + $m6_gap / 2}]
    odb::dbSBox_create [dict get $extension_wires VDD] $m6 [$lower xMin] $vdd_y0 [$lower xMax] \
        [expr {$vdd_y0 + $m6_width}] STRIPE
    odb::dbSBox_create [dict get $extension_wires VSS] $m6 [$lower xMin] $vss_y0 [$lower xMax] \
        [expr {$vss_y0 + $m6_width}] STRIPE
    lappend blockages [odb::dbObstruction_create $block $m6 [$lower xMin] [$lower yMax] [$lower xMax] [$upper yMin]]
}

# End M6
# The core M6 pattern leaves its last pair 8.8 um from the north edge and 7 um below the tiles' south
# edge in the south end strip, and the hold and port buffers packed there dropped up to 2.1% (north
# end, run top-4 in the run records) and 2.3% (beside tile 0's test-bus band, run top-5). Each end
# strip gets a pair of its own across the die where the core pattern leaves that gap: 2 um below the
# tiles in the south end and 2 um from the edge in the north end.
foreach middle [list [dbu [expr {$::env(TOP_END_STRIP_UM) - 2.0}]] [expr {[$die yMax] - [dbu 2.05]}]] {
    set vdd_y0 [expr {$middle - $m6_gap / 2 - $m6_width}]
    set vss_y0 [expr {$middle + $m6_gap / 2}]
    odb::dbSBox_create [dict get $extension_wires VDD] $m6 0 $vdd_y0 [$die xMax] [expr {$vdd_y0 + $m6_width}] STRIPE
    odb::dbSBox_create [dict get $extension_wires VSS] $m6 0 $vss_y0 [$die xMax] [expr {$vss_y0 + $m6_width}] STRIPE
}

# Core grid
# It also lands on the straps drawn above.
define_pdn_grid -name top -voltage_domains Core
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width $strap_width -pitch $strap_pitch -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $strap_width -pitch $strap_pitch -offset $m9_offset -starts_with POWER

# The deck wants 45 nm between V6 and V7 cuts and more between V8 cuts than pdngen leaves by itself.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Tile grids
# The core M7 lands on every M6 strap of every tile.
define_pdn_grid -name tiles -macro -cells tdr_tile -voltage_domains Core
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

file delete [results pdn_failed_vias.rpt]
pdngen -failed_via_report [results pdn_failed_vias.rpt]

foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
}
foreach net_name {VDD VSS} {
    check_power_grid -net $net_name -dont_require_terminals -error_file [results pdn_$net_name.err]
}

# Bump plan
# Each bump is a 16 um pad. Its source points are the middles of the via arrays between its own
# net's M8 and M9 straps under it, listed for the drop analysis and for sign-off.
set points {VDD {} VSS {}}
set half [expr {$::env(TOP_BUMP_PAD_UM) / 2.0}]
foreach net_name {VDD VSS} {
    set m8_lines {}
    set m9_lines {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            set layer [[$wire getTechLayer] getName]
            if {$layer eq "M8"} {
                lappend m8_lines [microns [expr {([$wire yMin] + [$wire yMax]) / 2}]]
            } elseif {$layer eq "M9"} {
                lappend m9_lines [microns [expr {([$wire xMin] + [$wire xMax]) / 2}]]
            }
        }
    }
    set m8_lines [lsort -unique -real $m8_lines]
    set m9_lines [lsort -unique -real $m9_lines]
    for {set i 0} {$i < $bump_columns} {incr i} {
        for {set j 0} {$j < $bump_rows} {incr j} {
            set bump_net [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]
            if {$bump_net ne $net_name} continue
            set cx [expr {$bump_x0 + $i * $bump_pitch}]
            set cy [expr {$bump_y0 + $j * $bump_pitch}]
            set found 0
            foreach x $m9_lines {
                if {abs($x - $cx) + $strap_width / 2 > $half} continue
                foreach y $m8_lines {
                    if {abs($y - $cy) + $strap_width / 2 > $half} continue
                    dict lappend points $net_name [list $x $y $i $j]
                    incr found
                }
            }
            if {$found == 0} {
                error "pdn: bump $i,$j ($net_name) covers none of its net's strap crossings"
            }
        }
    }
}

set report [open [results bumps.csv] w]
puts $report "net,column,row,x_um,y_um"
foreach net_name {VDD VSS} {
    set vsrc [open [results $net_name.vsrc] w]
    set volts [expr {$net_name eq "VDD" ? $::env(TOP_SUPPLY_V) : 0.0}]
    foreach point [dict get $points $net_name] {
        lassign $point x y i j
        puts $vsrc [format "%.3f, %.3f, %.3f, %.3f" $x $y $strap_width $volts]
        puts $report [format "%s,%d,%d,%.3f,%.3f" $net_name $i $j $x $y]
    }
    close $vsrc
}
close $report

set toml [open [results power_sources.toml] w]
puts $toml "# Bump source points of the top's grid, written by flow/top/pdn.tcl from the built grid: the"
puts $toml "# middle of each via array between a bump's own M8 and M9 straps under its 16 um pad."
puts $toml "# Do not edit; rebuild the floorplan and copy this file from build/top (make top-sources)."
puts $toml "\[power\]"
foreach net_name {VDD VSS} {
    set entries {}
    foreach point [dict get $points $net_name] {
        lassign $point x y
        lappend entries [format {["M9", %.3f, %.3f]} $x $y]
    }
    puts $toml "sources.$net_name = \["
    puts $toml "  [join $entries ",\n  "],"
    puts $toml "\]"
}
close $toml
puts [format "pdn: %d x %d bumps, %d VDD and %d VSS source points" $bump_columns $bump_rows \
    [llength [dict get $points VDD]] [llength [dict get $points VSS]]]
