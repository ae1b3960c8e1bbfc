# Netlists of a level from its final DEF, and its abstract where one is asked for

foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# Taps, decaps and fill carry no signal, so the netlist for timing leaves them out. The one for LVS
# keeps the taps and decaps, which the kit's cell netlists describe, and drops only the fill cells,
# which have neither devices nor a subcircuit there.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(HANDOFF_VERILOG)
write_verilog -include_pwr_gnd -remove_cells {FILLER*} $::env(HANDOFF_PG_VERILOG)

# Abstract
# The DEF gives each supply only stubs at the die's edge, while the chip feeds it from bumps on the
# straps of HANDOFF_SUPPLY_LAYER. Every strap there becomes a shape of its net's pin, in this
# session alone, so that the abstract shows where the bumps may land.
if {[info exists ::env(HANDOFF_SUPPLY_LAYER)]} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $::env(HANDOFF_SUPPLY_LAYER)]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set bterm [$block findBTerm [$net getName]]
    if {$bterm eq "NULL"} {
      error "layout: supply net [$net getName] has no pin"
    }
    set straps 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} continue
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $pin setPlacementStatus FIRM
        incr straps
      }
    }
    if {$straps == 0} {
      error "layout: no $::env(HANDOFF_SUPPLY_LAYER) strap on supply net [$net getName]"
    }
    puts "layout: $straps $::env(HANDOFF_SUPPLY_LAYER) straps added to pin [$net getName]"
  }
}
if {[info exists ::env(HANDOFF_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}
