# After the floorplan: scan flip-flops, then the test-bus register row

source [file join [file dirname [info script]] scan_swap.tcl]

# Registers of the test bus, found from the tbus_in pins through buffers and inverters
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tbus_registers {}
foreach bterm [$block getBTerms] {
  if {![string match {tbus_in*} [$bterm getName]]} continue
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
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        lappend nets [[$inst getFirstOutput] getNet]
      }
    }
  }
}
if {[llength $tbus_registers] != 288} { utl::error FLW 813 "found [llength $tbus_registers] test-bus registers, not 288" }

# Their row sits at mid-height across the band of the test-bus pins, with room at half density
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
set rows [expr {int(ceil(2.0 * $area / ($x1 - $x0) / $row_height))}]
set core [$block getCoreArea]
set first_row [expr {int(([$core yMax] - [$core yMin] - $rows * $row_height) / 2 / $row_height)}]
set y0 [expr {[$core yMin] + $first_row * $row_height}]
set y1 [expr {$y0 + $rows * $row_height}]
set region [odb::dbRegion_create $block tbus_row]
odb::dbBox_create $region $x0 $y0 $x1 $y1
foreach inst $tbus_registers { $region addInst $inst }
puts [format "Test-bus row: %d registers in x %.3f to %.3f, y %.3f to %.3f um" [llength $tbus_registers] \
  [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}]]
