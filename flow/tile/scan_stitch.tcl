# Scan chains stitched by location after the first global placement

source [file join [file dirname [info script]] .. common scan_order.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { utl::error FLW 820 "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# A buffer between a scan port and the chain, so the port has one load or one driver of its own
proc port_buffer {block net location} {
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set name [string map {[ _ ] _} [$net getName]]
  set inst [odb::dbInst_create $block $master scan_port_buffer_$name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  global_connect
  return $inst
}

# Chains by strips of the flip-flops sorted by x, both ends of each on the south side
set orders [scan_chain_orders $block $chain_count]
set lengths [lmap order $orders { llength $order }]
set total [tcl::mathop::+ {*}$lengths]
if {$total < $chain_count} { utl::error FLW 821 "only $total scan flip-flops" }

set stale {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $orders $chain]

  # scan_in through its port buffer to the first SI
  set in_net [port_net $block "scan_in\[$chain\]"]
  set head [lindex $order 0]
  set buffer [port_buffer $block $in_net [$head getLocation]]
  [$buffer findITerm A] connect $in_net
  set head_net [odb::dbNet_create $block "scan_chain_${chain}_in"]
  [$buffer findITerm Y] connect $head_net
  [$head findITerm SI] connect $head_net

  # each QN to the next SI
  for {set index 1} {$index < [llength $order]} {incr index} {
    set from [lindex $order [expr {$index - 1}]]
    set to [lindex $order $index]
    [$to findITerm SI] connect [[$from findITerm QN] getNet]
  }

  # the last QN to scan_out through a buffer of its own; what drove the port before goes below
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$out_port getNet]
  if {$old_net ne "NULL"} {
    $out_port disconnect
    lappend stale $old_net
  }
  set out_net [odb::dbNet_create $block "scan_chain_${chain}_out"]
  $out_port connect $out_net
  set tail [lindex $order end]
  set buffer [port_buffer $block $out_net [$tail getLocation]]
  [$buffer findITerm A] connect [[$tail findITerm QN] getNet]
  [$buffer findITerm Y] connect $out_net
}

# The RTL ties scan_out low; those ties and their buffers now drive nothing
set removed 0
set stale [lsort -unique $stale]
while {[llength $stale]} {
  set net [lindex $stale 0]
  set stale [lrange $stale 1 end]
  if {[llength [$net getBTerms]]} continue
  # A tie net that keeps other loads would keep the port's name, which the netlist writer changes
  # while the SPEF does not
  if {[string match {scan_out\[*} [$net getName]]} {
    $net rename [string map {[ _ ] {}} [$net getName]]_tie
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
  }
  if {$loads} continue
  foreach inst $drivers {
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      lappend stale [[$inst findITerm A] getNet]
    } elseif {![string match TIE* $master]} {
      utl::error FLW 822 "[$inst getName] ($master) drove a scan output"
    }
    odb::dbInst_destroy $inst
    incr removed
  }
  odb::dbNet_destroy $net
}
# Scan port buffers are kept through the repairs, as the other port buffers are
foreach inst [$block getInsts] {
  if {[string match scan_port_buffer_* [$inst getName]]} { $inst setDoNotTouch 1 }
}
puts "Scan stitch: $total flip-flops in $chain_count chains of [lsort -integer -unique $lengths], $removed tie and buffer cells removed"
