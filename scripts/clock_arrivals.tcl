# Clock arrivals at one level's registers and at its blocks' clock pins, one corner per session

proc require {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL clock arrivals: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc require_file {path} {
  if {![file isfile $path]} {
    puts "FAIL clock arrivals: $path: no such file"
    exit 1
  }
  return $path
}

proc arrival {pin edge} {
  set value [get_property $pin arrival_${edge}_rise]
  if {![string is double -strict $value]} {
    puts "FAIL clock arrivals: no clock arrival at [get_full_name $pin]"
    exit 1
  }
  return $value
}

set top [require ARRIVAL_TOP]
set clock [require ARRIVAL_CLOCK]

# Libraries, netlist and parasitics; a hardened block is read as its Liberty view
if {[llength [info commands read_lef]] && [info exists ::env(ARRIVAL_LEFS)]} {
  foreach lef $::env(ARRIVAL_LEFS) { read_lef [require_file $lef] }
}
foreach lib [require ARRIVAL_LIBS] { read_liberty [require_file $lib] }
read_verilog [require_file [require ARRIVAL_NETLIST]]
link_design $top
read_spef [require_file [require ARRIVAL_SPEF]]

# Constraints as sign-off reads them after the tree is built
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) [require ARRIVAL_MODE]
set ::env(SIGNOFF_CORNER) [require ARRIVAL_CORNER]
read_sdc [require_file [require ARRIVAL_SDC]]

# Arrivals are only valid once the timing has been updated
sta::redirect_string_begin
report_checks -path_delay min_max
sta::redirect_string_end

set out [open [require ARRIVAL_OUT] w]
puts $out "kind\tpin\tlate_ps\tearly_ps"

# The clock port's loads stand for the port itself, whose arrival the timer does not give
set port_loads [get_pins -quiet -of_objects [get_nets -quiet $clock] -filter "direction == input"]
if {$port_loads eq ""} {
  puts "FAIL clock arrivals: the net of port $clock has no load"
  exit 1
}
foreach pin $port_loads {
  puts $out "port\t[get_full_name $pin]\t[arrival $pin max]\t[arrival $pin min]"
}

set registers [all_registers -clock $clock -clock_pins]
if {$registers eq ""} {
  puts "FAIL clock arrivals: no register on $clock"
  exit 1
}
foreach pin $registers {
  puts $out "register\t[get_full_name $pin]\t[arrival $pin max]\t[arrival $pin min]"
}

if {[info exists ::env(ARRIVAL_BLOCK_PINS)]} {
  foreach name $::env(ARRIVAL_BLOCK_PINS) {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      puts "FAIL clock arrivals: no pin $name"
      exit 1
    }
    puts $out "block\t$name\t[arrival $pin max]\t[arrival $pin min]"
  }
}
close $out
puts "clock arrivals of $top: [llength $registers] registers"
