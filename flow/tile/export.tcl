# A stage's database as DEF, and its netlist for the equivalence check

read_db $::env(TILE_ODB)
write_def $::env(TILE_DEF)

if {[info exists ::env(TILE_VERILOG)]} {
  set physical {TAPCELL* FILLER* DECAP*}
  write_verilog -remove_cells $physical $::env(TILE_VERILOG)

  # The comparison leaves the scan outputs out, as the RTL ties them low
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
  }
  write_verilog -remove_cells $physical [file rootname $::env(TILE_VERILOG)]_noscan.v
}
