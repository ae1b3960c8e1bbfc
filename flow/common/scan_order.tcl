# Scan chain order by location

# The scan flip-flops sorted by x and cut into one equal strip for each chain. A chain runs north
# through the west half of its strip and back south through the east half, so both of its ends lie
# on the south side. One list of instances for each chain, in shift order.
proc scan_chain_orders {block chain_count} {
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops [list {*}[$inst getLocation] $inst]
        }
    }
    set flops [lsort -integer -index 0 $flops]
    set total [llength $flops]
    set orders {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set first [expr {$chain * $total / $chain_count}]
        set last [expr {($chain + 1) * $total / $chain_count - 1}]
        set strip [lrange $flops $first $last]
        set half [expr {[llength $strip] / 2}]
        set north [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
        set south [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
        lappend orders [lmap entry [concat $north $south] { lindex $entry 2 }]
    }
    return $orders
}
