# Port buffers, before global placement. They are kept from here on, because the timing-driven
# placer and the repairs would otherwise take out some of them, and every port that switches must
# meet a buffer before any logic.
set_dont_use $::env(DONT_USE_CELLS)
buffer_ports
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(input|output)[0-9]+$} [$inst getName]]} { $inst setDoNotTouch 1 }
}
