# Clock wires are estimated as M5, on which the tree is routed, in place of the platform's
# average clock wire (51 ohm/um against 19 on M5), which would overbuild the tree.
set_wire_rc -clock -layer M5

# Room around the tree's buffers
# Leaf buffers of the tree gather over dense register groups, and a row of them next to one another
# loads a few supply vias with most of a leaf level's current.
set_placement_padding -masters [get_lib_cells {BUFx12_ASAP7_75t_L}] \
  -left $::env(TILE_CLOCK_BUFFER_PADDING) -right $::env(TILE_CLOCK_BUFFER_PADDING)
