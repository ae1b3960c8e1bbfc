# Views of the routed tile at one corner, for the top

foreach lib $::env(TILE_CORNER_LIBS) { read_liberty $lib }
read_db $::env(TILE_ODB)
set ::clock_tree_built 1
read_sdc $::env(TILE_VIEW_SDC)

set views $::env(TILE_VIEWS)
set corner $::env(TILE_CORNER)

# Parasitics from OpenROAD's extractor, as sign-off's (flow/common/extract.tcl). The kit has one
# set of extraction rules, so every corner's SPEF holds the same values.
file copy -force $::env(TILE_VIEW_SPEF) $views/tdr_tile_$corner.spef
read_spef $views/tdr_tile_$corner.spef

# The model counts source latency into every arc, which the top supplies itself
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name tdr_tile_$corner $views/tdr_tile_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/tdr_tile.lef
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $views/tdr_tile.v
  write_sdc -no_timestamp $views/tdr_tile.sdc
}
