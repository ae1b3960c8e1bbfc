# A port that meets logic after a repair gets a buffer again. The repairs at placement can set an
# inverter straight on an input although its port buffer is marked dont_touch.
set block [ord::get_db_block]
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} continue
  set logic 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set logic 1 }
  }
  if {$logic} {
    set inst [insert_buffer -net [get_nets -of_objects [get_ports [$bterm getName]]] -buffer_cell BUFx3_ASAP7_75t_SL \
      -buffer_name port_buffer -net_name port_net]
    [sta::sta_to_db_inst $inst] setDoNotTouch 1
    incr added
  }
}
puts "Port buffers added again: $added"
