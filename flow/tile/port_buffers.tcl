# Port buffers, before global placement. They are kept from here on, because the timing-driven
# placer and the repairs would otherwise take out some of them, and every port that switches must
# meet a buffer before any logic.
set_dont_use $::env(DONT_USE_CELLS)
buffer_ports
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(input|output)[0-9]+$} [$inst getName]]} { $inst setDoNotTouch 1 }
}

# Port nets are kept too, so that repairs put hold buffers behind the port buffer, on the loads that
# need them, and not ahead of it on every load
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^(input|output)[0-9]+$} [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[llength [$net getBTerms]]} { $net setDoNotTouch 1 }
  }
}

# Test-bus input buffers, staggered over the first rows under their pins
# All 288 toggle every cycle and drive the wires up to the stage register. Packed into the bottom
# rows beside their pins, they drew the bottom rows' supply through a few vias each and made the
# worst drop of the tile, so bit i takes row i mod TILE_TBUS_BUFFER_ROWS, held while the
# placer runs and legalised after it.
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]
set rows $::env(TILE_TBUS_BUFFER_ROWS)
set staggered 0
foreach bterm [$block getBTerms] {
  if {![regexp {^tbus_in\[([0-9]+)\]$} [$bterm getName] -> bit]} continue
  set inst [[lindex [[$bterm getNet] getITerms] 0] getInst]
  set pin_x [lindex [$bterm getFirstPinLocation] 1]
  set width [[$inst getMaster] getWidth]
  set x [expr {[$core xMin] + (($pin_x - $width / 2 - [$core xMin]) / $site_width) * $site_width}]
  set row [expr {1 + $bit % $rows}]
  $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
  $inst setLocation $x [expr {[$core yMin] + $row * $row_height}]
  $inst setPlacementStatus FIRM
  incr staggered
}
if {$staggered != 288} { utl::error FLW 806 "$staggered test-bus input buffers staggered, not 288" }
