# Room around the test-bus port buffers, before legalising
# The 288 input buffers toggle every cycle and drive the wires up to the stage register, so packed
# at their pins they drew over twice the tile's drop share through the bottom rows' supply vias.
set padding $::env(TILE_TBUS_BUFFER_PADDING)
set buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![string match {tbus_*} [$bterm getName]]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    lappend buffers [[$iterm getInst] getName]
  }
}
if {[llength $buffers] != 576} { utl::error FLW 805 "[llength $buffers] test-bus port buffers, not 576" }
set_placement_padding -instances [get_cells $buffers] -left $padding -right $padding

# The staggered input buffers and test-bus registers are legalised with the rest
foreach name $buffers {
  set inst [[ord::get_db_block] findInst $name]
  if {[$inst getPlacementStatus] eq "FIRM"} { $inst setPlacementStatus PLACED }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_tbus.* [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} { $inst setPlacementStatus PLACED }
}
