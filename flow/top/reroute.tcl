# tdr_top stretches routed again: the chain stretches that the first trim lists lose their wires and
# are routed anew
#
# On run top-43 the two ends left, on tile 5, sat behind such stretches (253 and 236 ps of slew at
# their far ends), 179 and 198 um of wire that the router had led in short jogs through M5 over 140
# and 129 um (4.2 and 3.6 kOhm); routed again, they took 148 and 137 um (run top-44). That route also
# moves other wires, clock wires among them (there, tiles 0, 1, 4 and 5 came 5.3 ps later), so the
# tile clocks are trimmed again after it. Routed within the first trim's session rather than from
# its saved database, the same two stretches came out as short, but a neighbouring stretch of tile 5
# went to 298 ps of slew (run top-45).

source [file join [file dirname [info script]] libraries.tcl]
read_db [results 5_3_trim.odb]
set_mode func
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $::env(TOP_PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(TOP_FLOW_DONT_USE)
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

set file [open [results 5_3_trim_reroute.txt]]
set names [lsearch -all -inline -not [split [read $file] "\n"] {}]
close $file
set nets {}
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "reroute: no net $name"
    }
    lappend nets $net
}

# Repeaters respaced by the trim: moved, legalized around the cells that stay, and their wires routed again
set file [open [results 5_3_trim_respace.txt]]
set moves [lsearch -all -inline -not [split [read $file] "\n"] {}]
close $file
set moved {}
if {[llength $moves] || [llength $nets]} {
    global_route -start_incremental
}
foreach move $moves {
    lassign $move name x y
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "reroute: no repeater $name"
    }
    set box [$inst getBBox]
    $inst setDoNotTouch 0
    $inst setLocation [expr {$x - ([$box xMax] - [$box xMin]) / 2}] \
        [expr {$y - ([$box yMax] - [$box yMin]) / 2}]
    $inst setPlacementStatus PLACED
    lappend moved $inst
}
if {[llength $moved]} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [lsearch -exact $moved $inst] >= 0} continue
        lappend locked $inst
    }
    legalize_around $locked
    check_placement -verbose
    foreach inst $moved {
        $inst setDoNotTouch 1
        lassign [$inst getLocation] x y
        puts [format "reroute: %s placed at %.2f %.2f" [$inst getName] [microns $x] [microns $y]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [lsearch -exact $nets $net] < 0} {
                lappend nets $net
            }
        }
    }
}

if {[llength $nets]} {
    foreach net $nets {
        $net setDoNotTouch 0
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    detailed_route -output_drc [results 5_4_reroute_drc.rpt] -bottom_routing_layer M2 -top_routing_layer M7 \
        -droute_end_iter $::env(TOP_DRT_END_ITER) -verbose 1
    foreach net $nets {
        if {[$net getWire] eq "NULL"} {
            error "reroute: [$net getName] is left without wires"
        }
        $net setDoNotTouch 1
        puts [format "reroute: %s has %.1f um of wire" [$net getName] \
            [expr {[[$net getWire] getLength] / 1000.0}]]
    }
    set violations [route_violations [results 5_4_reroute_drc.rpt]]
    if {$violations} {
        error "reroute: $violations routing violations, in [results 5_4_reroute_drc.rpt]"
    }
}
puts "reroute: [llength $moved] repeaters respaced, [llength $nets] stretches routed again"
save_stage 5_4_reroute
