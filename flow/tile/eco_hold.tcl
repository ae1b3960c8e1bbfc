# Hold repair on the routed tile at all three corners, with an incremental route

define_corners slow typical fast
foreach corner {slow typical fast} {
  foreach lib $::env(TILE_ECO_LIBS_$corner) { read_liberty -corner $corner $lib }
}
read_db $::env(TILE_ECO_SOURCE)
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use $::env(TILE_ECO_DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# Parasitics of the final extraction
foreach corner {slow typical fast} {
  read_spef -corner $corner [format $::env(TILE_ECO_SPEF) $corner]
}
proc report_corners {when} {
  foreach corner {slow typical fast} {
    puts [format "%s, corner %s: setup WNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $when $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
}
report_corners Before

# Cells as routed
remove_fillers
set block [ord::get_db_block]
set routed {}
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Port nets are kept, so that every input still meets its own buffer first
foreach port [get_ports -filter "direction == input"] {
  set_dont_touch [get_nets -of_objects $port]
}

# Hold repair. Only ends under the margin are padded (the router's option for this is in
# TILE_ECO_HOLD_OPTIONS): otherwise the repair also pads several hundred ends that already meet it,
# and leaves the worst port paths alone. The setup margin covers the new wires, which the repair
# only estimates, and the reference pin of the port budgets, which differs between this session and
# one with a single corner.
global_route -start_incremental
set margin $::env(TILE_ECO_HOLD_MARGIN)
repair_timing -hold -hold_margin $margin {*}$::env(TILE_ECO_HOLD_OPTIONS) -setup_margin $::env(TILE_ECO_SETUP_MARGIN) -verbose
report_corners "After repair"

# Delay cells where the repair stopped short of the margin
# Each goes before the pin of the short path that has the most setup slack, and only where that slack
# covers a delay cell at the slow corner (about 25 ps) with room to spare. Slacks are read afresh
# for every end, as ends share pins and the cells before them. The cell is placed at its load, since
# insert_buffer's own choice can add a long wire.
set dbu [$block getDbUnitsPerMicron]
set delay_cell $::env(TILE_ECO_DELAY_CELL)
set delays 0
for {set round 0} {$round < 3} {incr round} {
  set inserted $delays
  set short [lmap path_end [find_timing_paths -path_delay min -group_path_count 1000 -slack_max [expr {$margin - 0.01}]] {
    $path_end pin
  }]
  foreach endpoint $short {
    if {[get_property $endpoint slack_min] >= $margin} continue
    set best ""
    set room 40.0
    foreach pin [[[find_timing_paths -path_delay min -to $endpoint] path] pins] {
      if {[get_property $pin direction] ne "input" || [get_property $pin is_port]} continue
      set slack [get_property $pin slack_max]
      if {$slack > $room} {
        set best $pin
        set room $slack
      }
    }
    if {$best eq ""} {
      if {$round == 0} { puts "No setup slack for a delay cell on the path to [get_full_name $endpoint]" }
      continue
    }
    lassign [[sta::sta_to_db_inst [$best instance]] getLocation] x y
    insert_buffer -buffer_cell $delay_cell -load_pins $best -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
      -buffer_name hold_delay -net_name hold_delay_net
    incr delays
  }
  if {$delays == $inserted} break
}
puts "Delay cells inserted: $delays"
report_corners "After delay cells"

# Legalize new and resized cells around the others
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $routed $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[lindex [dict get $routed $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Wires off every net whose pins were added, resized or moved
set added 0
set changed 0
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $routed $name]} {
    incr added
  } elseif {[dict get $routed $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    incr changed
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] $net }
  }
}
foreach name [dict keys $routed] {
  if {[$block findInst $name] eq "NULL"} { error "Hold repair removed $name" }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "Cells added: $added, resized or moved: $changed, nets to route again: [dict size $touched]"

# Routing
global_route -end_incremental
set eco $::env(TILE_ECO_DIR)
detailed_route -output_drc $eco/route_drc.rpt -droute_end_iter 64 -verbose 1
set open 0
foreach net [dict values $touched] {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr open }
}
if {$open} { error "$open nets are left without wires" }

# Fill and supplies
filler_placement $::env(TILE_ECO_FILL_CELLS)
global_connect

# Placement and routing checks
check_placement -verbose
drt::check_drc -output_file $eco/drc.rpt
set violations [[$block findMarkerCategory DRC] getMarkerCount]
puts "Routing violations: $violations"
if {$violations} { error "Routing violations after the hold repair: $violations" }

write_db $eco/tdr_tile.odb
write_def $eco/tdr_tile.def
