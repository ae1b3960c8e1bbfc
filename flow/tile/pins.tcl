# Tile pins: PHY west, TSV east, test bus south and north, ring and scan at the south-west corner

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_w [expr {[$die xMax] / double($dbu)}]
set die_h [expr {[$die yMax] / double($dbu)}]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set pin_length 0.4

# Free tracks of a layer between lo and hi, away from the grid's straps on that layer
proc free_tracks {layer_name lo hi} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set positions [$grid getGridY]
    set origin [expr {[[$block getCoreArea] yMin] / double($dbu)}]
  } else {
    set positions [$grid getGridX]
    set origin [expr {[[$block getCoreArea] xMin] / double($dbu)}]
  }
  set blocked {}
  if {[info exists ::env(TILE_${layer_name}_STRAP_PITCH)]} {
    set width $::env(TILE_${layer_name}_STRAP_WIDTH)
    set pair [expr {2 * $width + $::env(TILE_${layer_name}_STRAP_SPACING)}]
    set pitch $::env(TILE_${layer_name}_STRAP_PITCH)
    set clearance 0.1
    for {set start [expr {$origin + $::env(TILE_${layer_name}_STRAP_OFFSET)}]} {$start < $hi + $pitch} {set start [expr {$start + $pitch}]} {
      lappend blocked [list [expr {$start - $clearance}] [expr {$start + $pair + $clearance}]]
    }
  }
  set free {}
  foreach position $positions {
    set um [expr {$position / double($dbu)}]
    if {$um < $lo || $um >= $hi} continue
    set ok 1
    foreach range $blocked {
      if {$um >= [lindex $range 0] && $um <= [lindex $range 1]} { set ok 0; break }
    }
    if {$ok} { lappend free $um }
  }
  return $free
}

# Spread groups of pins over the span lo..hi of one edge in order from low to high, the groups taking the
# layers in turn. Each group lies on neighbouring free tracks of its layer at or above its even share of
# the span, and above the group before it.
proc spread_pins {groups edge layers lo hi} {
  set plan {}
  foreach layer $layers {
    set tracks($layer) [free_tracks $layer $lo $hi]
    set pitch($layer) [expr {[[[ord::get_db_tech] findLayer $layer] getPitch] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set next($layer) 0
  }
  set step [expr {($hi - $lo - 1.0) / double([llength $groups])}]
  set last [expr {$lo - 1.0}]
  set index 0
  foreach group $groups {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set target [expr {$lo + $index * $step}]
    incr index
    set size [llength $group]
    set list $tracks($layer)
    set first $next($layer)
    while {$first < [llength $list] && ([lindex $list $first] < $target || [lindex $list $first] <= $last)} { incr first }
    # keep a group off both sides of a strap
    while {$first + $size <= [llength $list] &&
           [lindex $list [expr {$first + $size - 1}]] - [lindex $list $first] > ($size - 0.5) * $pitch($layer)} {
      incr first
    }
    if {$first + $size > [llength $list]} { utl::error FLW 801 "no room on $layer for [lindex $group 0]" }
    foreach name $group {
      set last [lindex $list $first]
      lappend plan [list $name $edge $layer $last]
      incr first
    }
    set next($layer) $first
  }
  return $plan
}

proc bits {name from to} {
  set names {}
  for {set bit $from} {$bit <= $to} {incr bit} { lappend names "$name\[$bit\]" }
  return $names
}

set pin_plan {}

# PHY pins, west edge: one segment per PC from PC0 in the south, the write pins and then the read pins
set segment [expr {($core_y1 - $core_y0) / 8.0}]
for {set pc 0} {$pc < 8} {incr pc} {
  set names [list "phy_wr_valid\[$pc\]" "phy_wr_ready\[$pc\]" {*}[bits phy_wr_bg [expr {2 * $pc}] [expr {2 * $pc + 1}]]]
  for {set byte 0} {$byte < 8} {incr byte} {
    lappend names {*}[bits phy_wr_data [expr {64 * $pc + 8 * $byte}] [expr {64 * $pc + 8 * $byte + 7}]]
    lappend names "phy_wr_dbi\[[expr {8 * $pc + $byte}]\]"
  }
  lappend names {*}[bits phy_wr_ecc [expr {8 * $pc}] [expr {8 * $pc + 7}]]
  lappend names "phy_rd_valid\[$pc\]" "phy_rd_ready\[$pc\]"
  for {set byte 0} {$byte < 8} {incr byte} {
    lappend names {*}[bits phy_rd_data [expr {64 * $pc + 8 * $byte}] [expr {64 * $pc + 8 * $byte + 7}]]
    lappend names "phy_rd_dbi\[[expr {8 * $pc + $byte}]\]"
  }
  lappend names {*}[bits phy_rd_ecc [expr {8 * $pc}] [expr {8 * $pc + 7}]]
  set lo [expr {$core_y0 + $pc * $segment}]
  lappend pin_plan {*}[spread_pins [lmap name $names { list $name }] west {M4 M6} $lo [expr {$lo + $segment}]]
}

# TSV pins, east edge: one segment per via array from array 0 in the south, tags first and then
# the lanes in via-lane order, each down lane beside the up lane of the same TSV
set segment [expr {($core_y1 - $core_y0) / 4.0}]
for {set array 0} {$array < 4} {incr array} {
  set groups {}
  foreach direction {dn up} {
    lappend groups "tsv_${direction}_valid\[$array\]" "tsv_${direction}_ready\[$array\]"
    foreach name [bits tsv_${direction}_pc [expr {3 * $array}] [expr {3 * $array + 2}]] { lappend groups [list $name] }
    foreach name [bits tsv_${direction}_beat [expr {2 * $array}] [expr {2 * $array + 1}]] { lappend groups [list $name] }
    foreach name [bits tsv_${direction}_seq [expr {4 * $array}] [expr {4 * $array + 3}]] { lappend groups [list $name] }
  }
  for {set lane 0} {$lane < 80} {incr lane} {
    set bit [expr {80 * $array + $lane}]
    lappend groups [list "tsv_dn_lane\[$bit\]" "tsv_up_lane\[$bit\]"]
  }
  set lo [expr {$core_y0 + $array * $segment}]
  lappend pin_plan {*}[spread_pins $groups east {M4 M6} $lo [expr {$lo + $segment}]]
}

# Clock and reset at the middle of the south edge
set middle [expr {($core_x0 + $core_x1) / 2.0}]
set south_tracks [free_tracks M5 [expr {$middle - 2.0}] [expr {$middle + 2.0}]]
set centre 0
foreach track $south_tracks { if {abs($track - $middle) < abs([lindex $south_tracks $centre] - $middle)} { set centre [lsearch $south_tracks $track] } }
lappend pin_plan [list clk south M5 [lindex $south_tracks $centre]]
lappend pin_plan [list rst_n south M5 [lindex $south_tracks [expr {$centre + 4}]]]
set clock_x [lindex $south_tracks $centre]

# Test bus: bit i on the same track at the south and north edges, every TILE_TBUS_TRACK_STEP-th free
# M5 track of a band centred on the tile, with a gap around the clock and reset pins
set step $::env(TILE_TBUS_TRACK_STEP)
set band_tracks [free_tracks M5 $core_x0 $core_x1]
set west_tracks {}
set east_tracks {}
foreach track $band_tracks {
  if {$track < $clock_x - 0.3} { lappend west_tracks $track } elseif {$track > $clock_x + 0.5} { lappend east_tracks $track }
}
set west_tracks [lreverse $west_tracks]
set tbus_tracks {}
for {set index 0} {[llength $tbus_tracks] < 288} {incr index $step} {
  if {$index >= [llength $west_tracks] || $index >= [llength $east_tracks]} { utl::error FLW 802 "test bus band does not fit the south edge" }
  lappend tbus_tracks [lindex $west_tracks $index] [lindex $east_tracks $index]
}
set tbus_tracks [lsort -real $tbus_tracks]
for {set bit 0} {$bit < 288} {incr bit} {
  lappend pin_plan [list "tbus_in\[$bit\]" south M5 [lindex $tbus_tracks $bit]]
  lappend pin_plan [list "tbus_out\[$bit\]" north M5 [lindex $tbus_tracks $bit]]
}
set tbus_x0 [lindex $tbus_tracks 0]
set tbus_x1 [lindex $tbus_tracks end]
puts "Test bus band: x from $tbus_x0 to $tbus_x1 um"

# Ring and scan ports at the south-west corner
set names [list scan_en {*}[bits scan_in 0 15] {*}[bits scan_out 0 15] cfg_in_valid {*}[bits cfg_in_flit 0 47] cfg_out_valid {*}[bits cfg_out_flit 0 47]]
set corner_tracks [free_tracks M5 $core_x0 $tbus_x0]
for {set index 0} {$index < [llength $names]} {incr index} {
  set track [lindex $corner_tracks [expr {2 * $index}]]
  if {$track eq "" || $track > $tbus_x0 - 1.0} { utl::error FLW 803 "ring and scan pins reach the test bus band" }
  lappend pin_plan [list [lindex $names $index] south M5 $track]
}

# Place them all, fixed
foreach entry $pin_plan {
  lassign $entry name edge layer track
  set width [expr {[[$tech findLayer $layer] getWidth] / double($dbu)}]
  switch $edge {
    west  { set location [list [expr {$pin_length / 2}] $track]; set size [list $pin_length $width] }
    east  { set location [list [expr {$die_w - $pin_length / 2}] $track]; set size [list $pin_length $width] }
    south { set location [list $track [expr {$pin_length / 2}]]; set size [list $width $pin_length] }
    north { set location [list $track [expr {$die_h - $pin_length / 2}]]; set size [list $width $pin_length] }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size
}

set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { incr unplaced; puts "Unplaced pin [$bterm getName]" }
}
if {$unplaced} { utl::error FLW 804 "$unplaced pins have no place" }
puts "Placed [llength $pin_plan] pins"
