# Views of the routed tile at one corner, for the top

foreach lib $::env(TILE_CORNER_LIBS) { read_liberty $lib }
read_db $::env(TILE_ODB)
set ::clock_tree_built 1
read_sdc $::env(TILE_VIEW_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

set views $::env(TILE_VIEWS)
set corner $::env(TILE_CORNER)

# Parasitics; the kit has one set of extraction rules, so every corner's SPEF has the same values
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $views/tdr_tile_$corner.spef
read_spef $views/tdr_tile_$corner.spef

# The model counts source latency into every arc, which the top supplies itself
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name tdr_tile_$corner $views/tdr_tile_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/tdr_tile.lef
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $views/tdr_tile.v
  write_sdc -no_timestamp $views/tdr_tile.sdc
}
