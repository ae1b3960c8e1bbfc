# Tile clock arrival against the spine's registers

# The tile's own insertion delay at the slow corner, from the min and max clock tree path of its clock
# pin in the slow Liberty, at the smallest input slew: their mean, or the max alone (late)
proc tile_insertion {{which mean}} {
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
    if {$which eq "late"} {
        return [lindex $values 1]
    }
    expr {([lindex $values 0] + [lindex $values 1]) / 2.0}
}

# Early and late rise arrival of clk at a pin, at the slow corner
proc slow_arrivals {pin} {
    with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "tile_clock: no clk arrival at [get_full_name $pin]"
    }
    list $early $late
}

# Midway between the early and late rise arrival at a pin, at the slow corner
proc mid_arrival {pin} {
    lassign [slow_arrivals $pin] early late
    expr {($early + $late) / 2.0}
}

# Spread between the late and the early arrival, at the slow corner, of the register that the port
# budgets count from (the SDC's at_mean_arrival)
proc reference_spread {} {
    set outside [at_mean_arrival clk]
    set at [lsearch -exact $outside -reference_pin]
    if {$at < 0} {
        error "tile_clock: the port budgets name no reference register"
    }
    lassign [slow_arrivals [lindex $outside [expr {$at + 1}]]] early late
    expr {$late - $early}
}

# Worst setup slack at the slow corner of the paths into a tile and out of it, from and to the ports,
# the spine's registers and the other tiles, as sign-off reads them. Sign-off counts an output port's
# budget from the late arrival at the reference register and credits no common clock path, where the
# router counts it from the early arrival and credits the common path; so the reference's spread is
# added to each output port path's slack and its credit taken off. On the routed layout of run top-24
# this put the router's output slacks within 5 ps of sign-off's on six tiles of eight (within 20 ps
# on the other two), against 45 to 80 ps under them as read. Inputs count from the late arrival in
# both. The hops between tiles count as they are read: with port paths alone, run top-29 made tile 5
# 39 ps later and its ring hop into tile 4 missed by 70 ps.
proc tile_slacks {name spread} {
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set in_slack none
    foreach path [find_timing_paths -to $inputs -scene slow -path_delay max -group_path_count 20] {
        set slack [sta::time_sta_ui [$path slack]]
        if {$in_slack eq "none" || $slack < $in_slack} {
            set in_slack $slack
        }
    }
    set out_slack none
    foreach path [find_timing_paths -through $outputs -scene slow -path_delay max -group_path_count 20] {
        set slack [sta::time_sta_ui [$path slack]]
        if {[[$path endpoint] is_top_level_port]} {
            set slack [expr {$slack + $spread - [sta::time_sta_ui [$path crpr]]}]
        }
        if {$out_slack eq "none" || $slack < $out_slack} {
            set out_slack $slack
        }
    }
    list $in_slack $out_slack
}

# Where a delay buffer in front of a tile's clock pin goes: 1.5 um below the pin's middle
proc clock_buffer_place {pin} {
    set box [[[ord::get_db_block] findITerm $pin] getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {[$box yMin] - [dbu 1.5]}]]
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
# That tolerance is not applied to a tile made later for its inputs: in run top-28 it held tile 6
# 15 ps short of its target while its inputs missed by 71 ps and its outputs had 26 ps to spare.
proc balance_tile_clocks {stage estimate} {
    set block [ord::get_db_block]
    set insertion [tile_insertion]
    set mean [mean_clock_arrival clk slow]
    set spread [reference_spread]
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
            set tolerance $::env(TOP_TILE_CLOCK_TOLERANCE_PS)
            lassign [tile_slacks [$inst getName] $spread] in_slack out_slack
            if {$in_slack ne "none" && $out_slack ne "none" && $in_slack < 0 && $in_slack < $out_slack} {
                set target [expr {max($target, min($::env(TOP_TILE_CLOCK_LATE_LIMIT_PS), \
                    $offset + ($out_slack - $in_slack) / 2))}]
                set tolerance 0
            }
            if {$added > 0} {
                set step [expr {max(5.0, $arrival - $last)}]
            }
            if {$target - $offset < max($step / 2, $tolerance)} break
            set new [insert_buffer -buffer_cell $buffer -load_pins [get_pins $pin] \
                -location [clock_buffer_place $pin] -buffer_name tile_clock_delay -net_name tile_clock]
            set_dont_touch [get_cells [get_full_name $new]]
            incr added
            set last $arrival
            estimate_parasitics $estimate
        }
        lassign [tile_slacks [$inst getName] $spread] in_slack out_slack
        puts [format "tile clock %s: %s %d buffers, registers at %+.1f ps against the spine mean, port slack in %s out %s" \
            $stage [$inst getName] $added [expr {[mid_arrival $pin] + $insertion - $mean}] $in_slack $out_slack]
    }
}
