# Hand-off constraints of one level and mode: the project's SDC as sign-off reads it, written out
# with the registers that the port budgets count from
#
# The project's SDC finds the register nearest the mean clock arrival through sign-off's helper. The
# written file names that register's clock pin, so that it reads without the helper. With every
# corner loaded, the helper takes the register nearest the mean at all of them together, where
# sign-off's sessions of one corner each take their own. This runs in OpenROAD, as sign-off's timing
# does, because in OpenSTA alone the helper counts the tiles' clock pins into the mean.

foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
set corners $::env(HANDOFF_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(HANDOFF_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_verilog $::env(HANDOFF_VERILOG)
link_design $::env(HANDOFF_TOP)
foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_SPEF)
}

# As sign-off reads it: clocks propagated, and the mode's own settings
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
set project_sdc $::env(HANDOFF_PROJECT_SDC)
read_sdc $project_sdc

set written $::env(HANDOFF_SDC).written
write_sdc -no_timestamp $written
set file [open $written]
set text [read $file]
close $file
file delete $written

set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} $text]]
if {[llength $references] == 0} {
  error "constraints: no port delay of $project_sdc counts from a register"
}

set file [open $::env(HANDOFF_SDC) w]
puts $file "# $::env(HANDOFF_TOP), mode $::env(HANDOFF_MODE), from $project_sdc (times in ps, loads in fF)"
puts $file "# Written by flow/handoff/constraints.tcl; the reasons for its exceptions are in that file. The"
puts $file "# port budgets count from the clock arrival at each register pin below, the one nearest its clock's"
puts $file "# mean arrival over the [join [lrange $corners 0 end-1] {, }] and [lindex $corners end] corners."
foreach reference $references {
  regexp {\{([^\}]+)\}} $reference -> pin
  puts $file "#   $pin"
  puts "constraints: port budgets count from $pin"
}
puts $file "set_units -time ps -capacitance fF"
puts -nonewline $file $text
close $file
