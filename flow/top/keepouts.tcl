# Keep-outs in front of the tiles' north and south M5 pins

set block [ord::get_db_block]
set die [$block getDieArea]
# The test bus, ring, scan, clock and reset pins on the tiles' south and north edges are reached
# straight through the channels and end strips on M5, so no M5 strap may stand in front of them.
# The grid leaves M5 out of these boxes, and no cell may stand in them: without M5 straps the rows
# there have no way up to the grid, and cells that the repairs put into the end strips in front of
# the test-bus band dropped up to 148 mV. Rows are cut around the placement blockages by tapcell.
set keepouts {}
set margin [dbu 1.0]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[[$shape getTechLayer] getName] ne "M5"} continue
                set x [expr {[$box xMin] + ([$shape xMin] + [$shape xMax]) / 2}]
                set y [expr {[$box yMin] + [$shape yMin]}]
                set reach [dbu [expr {$::env(TOP_END_STRIP_UM) + 1.0}]]
                if {$y - [$box yMin] < [$box dy] / 2} {
                    set y0 [expr {max(0, [$box yMin] - $reach)}]
                    set y1 [$box yMin]
                } else {
                    set y0 [$box yMax]
                    set y1 [expr {min([$die yMax], [$box yMax] + $reach)}]
                }
                lappend keepouts [list [expr {$x - $margin}] $y0 [expr {$x + $margin}] $y1]
            }
        }
    }
}
# Boxes on one edge closer than TOP_KEEPOUT_MIN_GAP_UM are joined: a row piece between them would be
# fed only by one or two M5 straps, and the hold buffers packed into such a piece in front of tile 0
# dropped 3.1% there.
set merged {}
set min_gap [dbu $::env(TOP_KEEPOUT_MIN_GAP_UM)]
foreach box [lsort -integer -index 1 [lsort -integer -index 0 $keepouts]] {
    lassign $box x0 y0 x1 y1
    if {[llength $merged]} {
        lassign [lindex $merged end] a0 b0 a1 b1
        if {$b0 == $y0 && $b1 == $y1 && $x0 - $a1 < $min_gap} {
            lset merged end [list $a0 $b0 [expr {max($a1, $x1)}] $b1]
            continue
        }
    }
    lappend merged $box
}
foreach box $merged {
    odb::dbBlockage_create $block {*}$box
}
puts "keep-outs: [llength $merged] boxes in front of tile pins"

# Rows cut around the keep-outs, so that tapcell puts taps and end caps on the pieces
set cut 0
foreach row [$block getRows] {
    set row_box [$row getBBox]
    set pieces [list [list [$row_box xMin] [$row_box xMax]]]
    foreach box $merged {
        lassign $box x0 y0 x1 y1
        if {$y1 <= [$row_box yMin] || $y0 >= [$row_box yMax]} continue
        set next {}
        foreach piece $pieces {
            lassign $piece a b
            if {$x1 <= $a || $x0 >= $b} { lappend next $piece; continue }
            if {$x0 > $a} { lappend next [list $a $x0] }
            if {$x1 < $b} { lappend next [list $x1 $b] }
        }
        set pieces $next
    }
    if {[llength $pieces] == 1 && [lindex $pieces 0] eq [list [$row_box xMin] [$row_box xMax]]} continue
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set y [lindex [$row getOrigin] 1]
    set origin_x [lindex [$row getOrigin] 0]
    odb::dbRow_destroy $row
    set index 0
    foreach piece $pieces {
        lassign $piece a b
        set first [expr {$origin_x + (($a - $origin_x + $site_width - 1) / $site_width) * $site_width}]
        set sites [expr {($b - $first) / $site_width}]
        if {$sites < 10} continue
        odb::dbRow_create $block ${name}_$index $site $first $y $orient HORIZONTAL $sites $site_width
        incr index
    }
    incr cut
}
puts "keep-outs: $cut rows cut"
