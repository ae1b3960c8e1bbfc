# Hold repair on the routed tile at one corner, with an incremental route
# The repair runs one corner a session, as sign-off times each corner alone: with several corners
# loaded, the port budgets count from one reference register for all of them, which sat up to 15 ps
# off the mean of some corner and hid hold misses there.

set corner $::env(TILE_ECO_CORNER)
foreach lib $::env(TILE_ECO_LIBS) { read_liberty $lib }
read_db $::env(TILE_ECO_SOURCE)
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use $::env(TILE_ECO_DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# Parasitics of the routed database
set eco $::env(TILE_ECO_DIR)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $eco/$corner.spef
read_spef $eco/$corner.spef
proc report_corner {when} {
  puts [format "%s, corner %s: setup WNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $when $::corner \
    [worst_slack -max] [worst_slack -min] [total_negative_slack -min]]
}
report_corner Before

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
# only estimates. At the fast and typical corners it is larger, so that what those passes add keeps
# the slow corner's setup, which they cannot see.
global_route -start_incremental
set margin $::env(TILE_ECO_HOLD_MARGIN)

# Setup at the slow corner, by sizes and thresholds alone, before any hold cell goes in
if {$corner eq "slow" && [worst_slack -max] < 0} {
  repair_timing -setup -setup_margin $::env(TILE_ECO_SETUP_MARGIN) -sequence sizeup,vt_swap -verbose
  report_corner "After setup repair"
}

repair_timing -hold -hold_margin $margin {*}$::env(TILE_ECO_HOLD_OPTIONS) -setup_margin $::env(TILE_ECO_SETUP_MARGIN) -verbose
report_corner "After repair"

# Delay cells where the repair stopped short of the margin
# Each goes before the pin of the short path that has the most setup slack, and only where that slack
# covers the setup margin and a delay cell (about 25 ps at the slow corner). Slacks are read afresh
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
    set room [expr {$::env(TILE_ECO_SETUP_MARGIN) + 25.0}]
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
report_corner "After delay cells"

# Ends still short, with the pins of their short paths, for the slow pass
set channel [open $eco/short_$corner.txt w]
foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -slack_max [expr {$margin - 0.01}]] {
  set pins {}
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin direction] eq "input" && ![get_property $pin is_port]} { lappend pins [get_full_name $pin] }
  }
  puts $channel [list [get_full_name [$path_end pin]] [expr {$margin - [get_property [$path_end pin] slack_min]}] $pins]
}
close $channel

# Delay cells for the other corners' short ends
# Only the slow pass sees the slow corner's setup, which bounds these cells. Each cell is counted at
# what it adds at the corner of the miss, from the lower end of its range there, and is taken out
# again where the slow corner's setup through its pin falls under the margin.
proc take_out {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
set carried 0
set added_at {}
set carry_cell $::env(TILE_ECO_CARRY_CELL)
set adds [dict create typical 8.0 fast 6.0]
set setup_margin $::env(TILE_ECO_SETUP_MARGIN)
foreach other $::env(TILE_ECO_CARRY) {
  set channel [open $eco/short_$other.txt]
  while {[gets $channel line] >= 0} {
    lassign $line endpoint miss pins
    foreach name $pins {
      if {[dict exists $added_at $name]} { set miss [expr {$miss - [dict get $added_at $name] * [dict get $adds $other]}] }
    }
    set cells [expr {int(ceil($miss / [dict get $adds $other]))}]
    if {$cells <= 0} continue
    set candidates [lsort -real -decreasing -index 1 [lmap name $pins { list $name [get_property [get_pins $name] slack_max] }]]
    set done 0
    set wanted $cells
    for {} {$cells > 0 && !$done} {incr cells -1} {
      foreach candidate $candidates {
        lassign $candidate name slack
        if {$slack < $setup_margin + 15.0 * $cells} break
        set pin [get_pins $name]
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[$inst isDoNotTouch] || [[[$inst findITerm [lindex [split $name /] end]] getNet] isDoNotTouch]} continue
        lassign [$inst getLocation] x y
        set new {}
        for {set cell 0} {$cell < $cells} {incr cell} {
          lappend new [sta::sta_to_db_inst [insert_buffer -buffer_cell $carry_cell -load_pins $pin \
            -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name hold_carry -net_name hold_carry_net]]
        }
        if {[get_property $pin slack_max] >= $setup_margin && [get_property [get_pins "[[lindex $new end] getName]/A"] slack_max] >= $setup_margin} {
          dict incr added_at $name $cells
          incr carried $cells
          set done 1
          break
        }
        foreach inst [lreverse $new] { take_out $inst }
      }
    }
    # Last, one cell against a miss of under a cell's worth, down to the slow corner's 1 ps. It goes
    # only where the end's own hold slack is under the estimate's error: above that the end passes as
    # it stands, and the cell would take setup that the final extraction may not give.
    if {!$done && $wanted == 1 && $margin - $miss < $::env(TILE_ECO_LAST_CELL_HOLD)} {
      foreach candidate $candidates {
        lassign $candidate name slack
        set pin [get_pins $name]
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[$inst isDoNotTouch] || [[[$inst findITerm [lindex [split $name /] end]] getNet] isDoNotTouch]} continue
        lassign [$inst getLocation] x y
        set cell [sta::sta_to_db_inst [insert_buffer -buffer_cell $carry_cell -load_pins $pin \
          -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name hold_carry -net_name hold_carry_net]]
        if {[get_property [get_pins "[$cell getName]/A"] slack_max] >= 1.0} {
          puts "One delay cell with under $setup_margin ps of setup on the path to $endpoint, short at the $other corner"
          dict incr added_at $name 1
          incr carried
          set done 1
          break
        }
        take_out $cell
      }
    }
    if {!$done} {
      puts "No setup slack for a delay cell on the path to $endpoint, short at the $other corner"
    } elseif {$cells + 1 < $wanted} {
      puts "[expr {$cells + 1}] of $wanted delay cells on the path to $endpoint, short at the $other corner"
    }
  }
  close $channel
}
puts "Delay cells for the other corners: $carried"
report_corner "After delay cells for the other corners"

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
detailed_route -output_drc $eco/route_drc_$corner.rpt -droute_end_iter 64 -verbose 1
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
drt::check_drc -output_file $eco/drc_$corner.rpt
set violations [[$block findMarkerCategory DRC] getMarkerCount]
puts "Routing violations: $violations"
if {$violations} { error "Routing violations after the hold repair: $violations" }

write_db $::env(TILE_ECO_OUTPUT)
write_def [file rootname $::env(TILE_ECO_OUTPUT)].def
