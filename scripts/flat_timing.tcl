# Flat timing across the hierarchy, one mode and one corner per session

proc require {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL flat timing: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc require_file {path} {
  if {![file isfile $path]} {
    puts "FAIL flat timing: $path: no such file"
    exit 1
  }
  return $path
}

set top [require FLAT_TOP]
set mode [require FLAT_MODE]
set corner [require FLAT_CORNER]
set checks [require FLAT_CHECKS]
set report_file [require FLAT_REPORT]

# Libraries and netlists
if {[llength [info commands read_lef]] && [info exists ::env(FLAT_LEFS)]} {
  foreach lef $::env(FLAT_LEFS) { read_lef [require_file $lef] }
}
foreach lib [require FLAT_LIBS] { read_liberty [require_file $lib] }
foreach netlist [require FLAT_NETLISTS] { read_verilog [require_file $netlist] }

# The layout tool flattens on linking unless told to keep the tiles as instances
if {[llength [info commands read_lef]]} { link_design -hier $top } else { link_design $top }

# Parasitics, each tile's under its instance
read_spef [require_file [require FLAT_TOP_SPEF]]
set block_spef [require_file [require FLAT_BLOCK_SPEF]]
foreach block [require FLAT_BLOCKS] {
  if {[get_cells -quiet $block] eq ""} {
    puts "FAIL flat timing: no instance $block in $top"
    exit 1
  }
  read_spef -path $block $block_spef
}

# Constraints, read as sign-off reads them after the tree is built. Port budgets count from the top's
# own registers, as in sign-off, where the tiles are views: each tile's clock input is cut while they
# are read, so that the tiles' registers take no part in the mean arrival.
set tile_clock [require FLAT_TILE_CLOCK]
set tile_clock_loads {}
foreach block [require FLAT_BLOCKS] {
  set loads [get_pins -quiet -of_objects [get_nets -quiet $block/$tile_clock] -filter "direction == input"]
  if {[llength $loads] == 0} {
    puts "FAIL flat timing: no load of $block/$tile_clock"
    exit 1
  }
  lappend tile_clock_loads {*}$loads
}
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set_disable_timing $tile_clock_loads
read_sdc [require_file [require FLAT_SDC]]
unset_disable_timing $tile_clock_loads

set report [open $report_file w]
set failed 0

# Every driver annotated
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
puts $report $annotation
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  puts "FAIL flat timing: report_parasitic_annotation gave no count of unannotated drivers"
  exit 1
}
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
if {![info exists partial]} { set partial 0 }

# A driver whose net has no load has no wire to extract, such as an adder's unused carry, so it
# is listed and left out of the count
if {![regexp {Found \d+ unannotated drivers\.?(.*?)(Found|$)} $annotation -> block]} {
  puts "FAIL flat timing: no list of unannotated drivers"
  exit 1
}
set listed [regexp -all -inline {\n +(\S+/\S+)} $block]
set unloaded 0
foreach {match pin_name} $listed {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    puts "FAIL flat timing: unannotated driver $pin_name is not a pin"
    exit 1
  }
  set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]
  if {[llength $loads] == 0 && [llength [get_ports -quiet -of_objects [get_nets -quiet -of_objects $pin]]] == 0} {
    incr unloaded
    puts $report "unannotated driver without a load: $pin_name"
  }
}
if {[llength $listed] / 2 != $unannotated} {
  puts "FAIL flat timing: [expr {[llength $listed] / 2}] unannotated drivers listed for a count of $unannotated"
  exit 1
}
puts [format "%-4s annotation %s %s: %d unannotated drivers without a load, %d with" \
  [expr {$unannotated - $unloaded ? "FAIL" : "ok"}] $mode $corner $unloaded [expr {$unannotated - $unloaded}]]
puts [format "%-4s annotation %s %s: %d partially annotated drivers" [expr {$partial ? "FAIL" : "ok"}] $mode $corner $partial]
if {$unannotated - $unloaded + $partial > 0} { set failed 1 }

# Worst and total negative slack
foreach check $checks {
  set delay [dict get {setup max hold min} $check]
  set worst [worst_slack -$delay]
  set total [total_negative_slack -$delay]
  if {$worst eq "" || ![string is double -strict $worst]} {
    puts "FAIL flat timing: no $check path in $mode at $corner"
    exit 1
  }
  set verdict [expr {$worst < 0 ? "FAIL" : "ok"}]
  if {$worst < 0} { set failed 1 }
  puts [format "%-4s %-5s %-5s %-2s WNS %8.1f ps  TNS %10.1f ps" $verdict $check $mode $corner $worst $total]
  puts $report "# $check, worst paths"
  sta::redirect_string_begin
  report_checks -path_delay $delay -group_path_count 5 -format full_clock_expanded -digits 1
  puts $report [sta::redirect_string_end]
}

# Hops between tiles: test bus up each column, ring and scan, register to register
set hops [expr {[info exists ::env(FLAT_HOPS)] ? $::env(FLAT_HOPS) : {}}]
foreach {from to} $hops {
  foreach check $checks {
    set delay [dict get {setup max hold min} $check]
    set paths [find_timing_paths -from [get_cells $from/*] -to [get_cells $to/*] -path_delay $delay]
    if {[llength $paths] == 0} {
      puts "FAIL flat timing: no $check path from $from to $to in $mode"
      exit 1
    }
    set slack [get_property [lindex $paths 0] slack]
    set verdict [expr {$slack < 0 ? "FAIL" : "ok"}]
    if {$slack < 0} { set failed 1 }
    puts [format "%-4s %-5s hop %s -> %s: slack %.1f ps" $verdict $check $from $to $slack]
    puts $report "# $check, hop $from -> $to"
    sta::redirect_string_begin
    report_checks -from [get_cells $from/*] -to [get_cells $to/*] -path_delay $delay -format full_clock_expanded -digits 1
    puts $report [sta::redirect_string_end]
  }
}

close $report
puts "[expr {$failed ? {FAIL} : {PASS}}] flat timing $mode $corner ($checks)"
exit $failed
