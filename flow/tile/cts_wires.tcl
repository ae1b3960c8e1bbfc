# Clock wires are estimated as M5, on which the tree is routed, in place of the platform's
# average clock wire (51 ohm/um against 19 on M5), which would overbuild the tree.
set_wire_rc -clock -layer M5
