# After the floorplan: scan flip-flops, then the test-bus register row

source [file join [file dirname [info script]] scan_swap.tcl]

# Registers of the test bus, found from the tbus_in pins through buffers and inverters
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tbus_registers {}
set tbus_bits {}
foreach bterm [$block getBTerms] {
  if {![regexp {^tbus_in\[([0-9]+)\]$} [$bterm getName] -> bit]} continue
  set nets [list [$bterm getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
        lappend tbus_registers $inst
        lappend tbus_bits $bit [lindex [$bterm getFirstPinLocation] 1]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        lappend nets [[$inst getFirstOutput] getNet]
      }
    }
  }
}
if {[llength $tbus_registers] != 288} { utl::error FLW 813 "found [llength $tbus_registers] test-bus registers, not 288" }

# Their row sits at mid-height across the band of the test-bus pins, at 15% density, since
# these registers toggle every cycle and packed closer they made a hot band in the supply drop
set pins_x {}
foreach bterm [$block getBTerms] {
  if {[string match {tbus_in*} [$bterm getName]]} {
    lappend pins_x [lindex [$bterm getFirstPinLocation] 1]
  }
}
set pins_x [lsort -integer $pins_x]
set area 0
foreach inst $tbus_registers {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
}
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set x0 [lindex $pins_x 0]
set x1 [lindex $pins_x end]
set rows [expr {int(ceil($area / $::env(TILE_TBUS_ROW_DENSITY) / ($x1 - $x0) / $row_height))}]
set core [$block getCoreArea]
set first_row [expr {int(([$core yMax] - [$core yMin] - $rows * $row_height) / 2 / $row_height)}]
set y0 [expr {[$core yMin] + $first_row * $row_height}]
set y1 [expr {$y0 + $rows * $row_height}]
puts [format "Test-bus row: %d registers in x %.3f to %.3f, y %.3f to %.3f um" [llength $tbus_registers] \
  [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}]]

# Each register under its own pins, bit i in row i mod rows of the band, held while the placer runs
# and legalised after it. Left to the placer in a region of the band, they gathered in its half
# towards the north pins, with a row of clock buffers on its edge, which made the tile's worst drop.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach inst $tbus_registers {bit pin_x} $tbus_bits {
  set row [lindex [$block getRows] [expr {$first_row + $bit % $rows}]]
  set width [[$inst getMaster] getWidth]
  set x [expr {[$core xMin] + (($pin_x - $width / 2 - [$core xMin]) / $site_width) * $site_width}]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [lindex [$row getOrigin] 1]
  $inst setPlacementStatus FIRM
}

# Port stages at their pins
# The registers that take or drive a PHY or TSV port are held to a strip beside that port's pin
# segment: west for each PC's W1 and R5 stages, east for each array's W5 and R1 stages. Left free,
# the placer drew them up to 70 um towards the crossbars, which cost the port paths 60 ps of wire.
# Instance names hold the escaped brackets of the netlist, hence the backslashes.
set core_x0 [$core xMin]
set core_x1 [$core xMax]
set core_y0 [$core yMin]
set core_y1 [$core yMax]
proc port_region {name x0 y0 x1 y1 prefixes} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    foreach prefix $prefixes {
      if {[string first $prefix [$inst getName]] == 0} { $region addInst $inst; incr count; break }
    }
  }
  if {$count == 0} { utl::error FLW 814 "no registers for the port strip $name" }
  puts [format "Port strip %s: %d registers" $name $count]
}
set west_width [expr {round($::env(TILE_WEST_STRIP_UM) * $dbu)}]
set east_width [expr {round($::env(TILE_EAST_STRIP_UM) * $dbu)}]
set segment [expr {($core_y1 - $core_y0) / 8}]
for {set pc 0} {$pc < 8} {incr pc} {
  set y0 [expr {$core_y0 + $pc * $segment}]
  port_region west_pc$pc $core_x0 $y0 [expr {$core_x0 + $west_width}] [expr {$y0 + $segment}] \
    [list "g_wr\\\[$pc\\\].u_wr_port.u_w1." "g_rd\\\[$pc\\\].u_rd_port.u_r5."]
}
set segment [expr {($core_y1 - $core_y0) / 4}]
for {set array 0} {$array < 4} {incr array} {
  set y0 [expr {$core_y0 + $array * $segment}]
  port_region east_array$array [expr {$core_x1 - $east_width}] $y0 $core_x1 [expr {$y0 + $segment}] \
    [list "g_dn\\\[$array\\\].u_dn_array.u_w5." "g_up\\\[$array\\\].u_up_array.u_r1."]
}
