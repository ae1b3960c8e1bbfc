# Static drop of the top's grid alone, from the bumps to the tile pins and the spine's rows

source [file join [file dirname [info script]] libraries.tcl]
read_db [results 2_floorplan.odb]
source $::env(TOP_PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance; these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1

# Planned power
# Each tile draws its share at its M6 straps. What is left of the router's power is spread over
# the tap cells inside the spine's rows, as a stand-in for its logic that is even along each row;
# the end caps (PHY_EDGE_*), which sit at every row end, and all other cells draw nothing.
set block [ord::get_db_block]
set tile_w [expr {$::env(TOP_TILE_POWER_MW) / 1000.0}]
set tiles {}
set spine_x0 0
set spine_x1 [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend tiles $inst
        set box [$inst getBBox]
        if {[$box xMin] < [[$block getDieArea] dx] / 2} {
            set spine_x0 [expr {max($spine_x0, [$box xMax])}]
        } else {
            set spine_x1 [expr {min($spine_x1, [$box xMin])}]
        }
    }
}
set spine_taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] eq "TAPCELL_ASAP7_75t_R" && ![string match PHY_EDGE_* [$inst getName]]
            && [$box xMin] >= $spine_x0 && [$box xMax] <= $spine_x1} {
        lappend spine_taps $inst
    } else {
        set_pdnsim_inst_power -inst [$inst getName] -power 0.0
    }
}
set spine_w [expr {($::env(TOP_ROUTER_POWER_MW) - [llength $tiles] * $::env(TOP_TILE_POWER_MW)) / 1000.0}]
if {$spine_w < 0 || ![llength $spine_taps]} {
    error "ir_grid: no spine power to spread ($spine_w W over [llength $spine_taps] taps)"
}
foreach inst $tiles {
    set_pdnsim_inst_power -inst [$inst getName] -power $tile_w
}
foreach inst $spine_taps {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$spine_w / [llength $spine_taps]}]
}
puts [format "ir_grid: %d tiles at %.1f mW, %.1f mW over %d spine taps" [llength $tiles] \
    [expr {$tile_w * 1000}] [expr {$spine_w * 1000}] [llength $spine_taps]]

set_pdnsim_net_voltage -net VDD -voltage $::env(TOP_SUPPLY_V)
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Drop per net
# The worst place is read from the voltage of every instance pin on the net.
proc region_of {x y} {
    foreach inst $::tiles {
        set box [$inst getBBox]
        if {[dbu $x] >= [$box xMin] && [dbu $x] <= [$box xMax] && [dbu $y] >= [$box yMin] && [dbu $y] <= [$box yMax]} {
            return [$inst getName]
        }
    }
    return spine
}

set report [open [results ir_grid.rpt] w]
puts $report "Grid-only static drop of tdr_top at [format %.2f $::env(TOP_SUPPLY_V)] V (TT)"
puts $report [format "tiles %.1f mW each at their M6 straps, spine %.1f mW over %d taps" \
    [expr {$tile_w * 1000}] [expr {$spine_w * 1000}] [llength $spine_taps]]
puts $report [format "%-4s %9s %8s %10s %10s  %s" net drop_mV drop_pct x_um y_um place]
set worst_pct 0
foreach net {VDD VSS} {
    set csv [results ir_grid_$net.csv]
    analyze_power_grid -net $net -vsrc [results $net.vsrc] -voltage_file $csv \
        -error_file [results ir_grid_$net.err]
    set stream [open $csv]
    gets $stream
    set worst_drop -1
    while {[gets $stream line] >= 0} {
        set fields [split $line ,]
        if {[llength $fields] < 4} {
            error "ir_grid: unreadable line in $csv: $line"
        }
        set voltage [lindex $fields end]
        set drop [expr {$net eq "VDD" ? $::env(TOP_SUPPLY_V) - $voltage : $voltage}]
        if {$drop > $worst_drop} {
            set worst_drop $drop
            set worst $fields
        }
    }
    close $stream
    if {$worst_drop < 0} {
        error "ir_grid: no pin voltages in $csv"
    }
    set x [lindex $worst end-2]
    set y [lindex $worst end-1]
    set pct [expr {100.0 * $worst_drop / $::env(TOP_SUPPLY_V)}]
    set worst_pct [expr {max($worst_pct, $pct)}]
    puts $report [format "%-4s %9.2f %8.3f %10.3f %10.3f  %s (%s)" $net [expr {$worst_drop * 1000}] $pct \
        $x $y [lindex $worst 0] [region_of $x $y]]
}
puts $report [format "worst %.3f %% against the top's share of 2.0 %%" $worst_pct]
close $report
puts [exec cat [results ir_grid.rpt]]
