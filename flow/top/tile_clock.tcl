# Tile clock arrival against the spine's registers

# Mean of the tile's own insertion delay at the slow corner, from the min and max clock tree path of its
# clock pin in the slow Liberty, at the smallest input slew
proc tile_insertion {} {
    set file [open $::env(TOP_TILE_SLOW_LIB)]
    set text [read $file]
    close $file
    set values {}
    foreach kind {min max} {
        set pattern {timing_type : KIND_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([0-9.]+)}
        if {![regexp [string map [list KIND $kind] $pattern] $text -> value]} {
            error "tile_clock: no ${kind}_clock_tree_path in $::env(TOP_TILE_SLOW_LIB)"
        }
        lappend values $value
    }
    expr {([lindex $values 0] + [lindex $values 1]) / 2.0}
}

# Midway between the early and late rise arrival at a pin, at the slow corner
proc mid_arrival {pin} {
    with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "tile_clock: no clk arrival at $pin"
    }
    expr {($early + $late) / 2.0}
}

# Worst setup slack at the slow corner of the paths from the ports into a tile and from the tile out
proc tile_port_slacks {name} {
    set slacks {}
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    foreach paths [list [find_timing_paths -from [all_inputs] -to $inputs -scene slow -path_delay max] \
            [find_timing_paths -through $outputs -to [all_outputs] -scene slow -path_delay max]] {
        lappend slacks [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
    }
    return $slacks
}

# Delay on a tile's clock pin
# The tree builder left the tiles' registers up to 35 ps early against the spine's mean, and the global
# route moved the tiles apart. Each early tile gets buffers in front of its clock pin until its registers
# meet the mean plus TOP_TILE_CLOCK_OFFSET_PS, or, where its port inputs miss and by more than its
# outputs, until the two slacks meet, up to TOP_TILE_CLOCK_LATE_LIMIT_PS. A late tile is left as it is.
# A tile whose inputs meet setup is not made later for them: at the die's ends that only added to the
# hold buffers on its short input wires (about 25,000 of them at the clock tree stage). A tile up to
# TOP_TILE_CLOCK_TOLERANCE_PS early is left too: one buffer and its wire add some 35 ps, and on the
# global route such a buffer put tile 4 34 ps late, with hold buffers on all its inputs (run top-16).
proc balance_tile_clocks {stage estimate} {
    set block [ord::get_db_block]
    set insertion [tile_insertion]
    set mean [mean_clock_arrival clk slow]
    set buffer [get_lib_cells */$::env(TOP_TILE_CLOCK_BUFFER)]
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
        if {![[$inst getMaster] isBlock]} continue
        set pin [$inst getName]/clk
        set added 0
        set step 15.0
        while {$added < $::env(TOP_TILE_CLOCK_MAX_BUFFERS)} {
            set arrival [mid_arrival $pin]
            set offset [expr {$arrival + $insertion - $mean}]
            set target $::env(TOP_TILE_CLOCK_OFFSET_PS)
            lassign [tile_port_slacks [$inst getName]] in_slack out_slack
            if {$in_slack ne "none" && $out_slack ne "none" && $in_slack < 0 && $in_slack < $out_slack} {
                set target [expr {max($target, min($::env(TOP_TILE_CLOCK_LATE_LIMIT_PS), \
                    $offset + ($out_slack - $in_slack) / 2))}]
            }
            if {$added > 0} {
                set step [expr {max(5.0, $arrival - $last)}]
            }
            if {$target - $offset < max($step / 2, $::env(TOP_TILE_CLOCK_TOLERANCE_PS))} break
            set pin_box [[$block findITerm $pin] getBBox]
            set x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
            set y [microns [expr {[$pin_box yMin] - [dbu 1.5]}]]
            set new [insert_buffer -buffer_cell $buffer -load_pins [get_pins $pin] -location [list $x $y] \
                -buffer_name tile_clock_delay -net_name tile_clock]
            set_dont_touch [get_cells [get_full_name $new]]
            incr added
            set last $arrival
            estimate_parasitics $estimate
        }
        lassign [tile_port_slacks [$inst getName]] in_slack out_slack
        puts [format "tile clock %s: %s %d buffers, registers at %+.1f ps against the spine mean, port slack in %s out %s" \
            $stage [$inst getName] $added [expr {[mid_arrival $pin] + $insertion - $mean}] $in_slack $out_slack]
    }
}
