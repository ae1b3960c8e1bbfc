# After repair_design at placement: setup repair on placement parasitics, before legalising

repair_timing_helper -setup
source [file join [file dirname [info script]] port_buffers_again.tcl]
