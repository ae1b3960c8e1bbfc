# Spine scan chains 32 to 35, stitched by location after global placement

source [file join [file dirname [info script]] .. common scan_order.tcl]

set block [ord::get_db_block]
set first_chain 32
set chain_count 4

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 840 "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc port_buffer {block net location} {
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    set name [string map {[ _ ] _} [$net getName]]
    set inst [odb::dbInst_create $block $master scan_port_buffer_$name]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    return $inst
}

# Chains by strips
# The spine is tall and narrow, and its scan ports sit at the south end. Each chain takes a strip of
# the flip-flops sorted by x and ends on the strip's south side, near the ports.
set orders [scan_chain_orders $block $chain_count]
set lengths [lmap order $orders { llength $order }]
set total [tcl::mathop::+ {*}$lengths]
if {$total < 4 * $chain_count} {
    utl::error FLW 841 "only $total scan flip-flops"
}

set stale {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [expr {$first_chain + $chain}]
    set order [lindex $orders $chain]

    # scan_in through a buffer to the first SI
    set in_net [port_net $block "scan_in\[$port\]"]
    set head [lindex $order 0]
    set buffer [port_buffer $block $in_net [$head getLocation]]
    [$buffer findITerm A] connect $in_net
    set head_net [odb::dbNet_create $block "scan_chain_${port}_in"]
    [$buffer findITerm Y] connect $head_net
    [$head findITerm SI] connect $head_net

    # QN to the next SI
    for {set index 1} {$index < [llength $order]} {incr index} {
        set from [lindex $order [expr {$index - 1}]]
        set to [lindex $order $index]
        [$to findITerm SI] connect [[$from findITerm QN] getNet]
    }

    # Last QN through a buffer to scan_out
    set out_port [$block findBTerm "scan_out\[$port\]"]
    set old_net [$out_port getNet]
    if {$old_net ne "NULL"} {
        $out_port disconnect
        lappend stale [$old_net getName]
    }
    set out_net [odb::dbNet_create $block "scan_chain_${port}_out"]
    $out_port connect $out_net
    set tail [lindex $order end]
    set buffer [port_buffer $block $out_net [$tail getLocation]]
    [$buffer findITerm A] connect [[$tail findITerm QN] getNet]
    [$buffer findITerm Y] connect $out_net
}

# Old scan_out drivers
# The RTL ties these outputs low; the ties and any port buffers on them now drive nothing.
set removed 0
set stale [lsort -unique $stale]
while {[llength $stale]} {
    set net [$block findNet [lindex $stale 0]]
    set stale [lrange $stale 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads} continue
    foreach inst $drivers {
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
            lappend stale [[[$inst findITerm A] getNet] getName]
        } elseif {![string match TIE* $master]} {
            utl::error FLW 842 "[$inst getName] ($master) drove a scan output"
        }
        odb::dbInst_destroy $inst
        incr removed
    }
    odb::dbNet_destroy $net
}
global_connect
puts "Scan stitch: $total flip-flops in chains $first_chain to [expr {$first_chain + $chain_count - 1}] of [lsort -integer -unique $lengths], $removed tie and buffer cells removed"
