# Clock insertion delay of the top at one corner, from the clk port to the registers and to clk_axi_out

proc fail {message} {
  puts "FAIL insertion delay: $message"
  exit 1
}

proc require {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc require_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "$path: no such file, or empty"
  }
  return $path
}

# Runs a command and fails on an error or on any warning that it prints
proc quiet {label command} {
  sta::redirect_string_begin
  set status [catch {uplevel #0 $command} message]
  set text [sta::redirect_string_end]
  if {$status} {
    fail "$label: $message"
  }
  set found [regexp -all -line -inline {^.*(WARNING|ERROR|Warning|Error).*$} $text]
  if {[llength $found]} {
    fail "$label: [llength $found] warnings, the first: [lindex $found 0]"
  }
}

# One rise table of a clock tree path on a block's clock pin, as {slews delays}
proc tree_table {text pin kind} {
  set starts [regexp -all -indices -inline "pin\\s*\\(\\s*\"?$pin\"?\\s*\\)\\s*\{" $text]
  if {[llength $starts] != 1} {
    fail "[llength $starts] clock pins $pin in the block's Liberty, expected one"
  }
  set from [lindex $starts 0 1]
  set pin_text [string range $text $from end]
  if {[regexp -indices {\m(pin|bus)\s*\(} $pin_text next]} {
    set pin_text [string range $pin_text 0 [lindex $next 0]]
  }
  if {![regexp "timing_type\\s*:\\s*$kind\\s*;\\s*cell_rise\\s*\\((\\w+)\\)\\s*\{\\s*values\\(\"(\[^\"\]+)\"\\)" $pin_text -> template values]} {
    fail "no $kind rise table on pin $pin of the block's Liberty"
  }
  if {![regexp "lu_table_template\\s*\\($template\\)\\s*\{\\s*variable_1\\s*:\\s*input_net_transition\\s*;\\s*index_1\\(\"(\[^\"\]+)\"\\)" \
          $text -> slews]} {
    fail "template $template of the $kind table is not indexed by input slew alone"
  }
  set slews [split $slews ,]
  set values [split $values ,]
  if {[llength $slews] != [llength $values] || [llength $slews] < 2} {
    fail "$kind table: [llength $slews] slews for [llength $values] values"
  }
  return [list $slews $values]
}

# Linear interpolation in a table; a slew outside it fails rather than being extrapolated
proc lookup {table slew} {
  lassign $table slews values
  if {$slew < [lindex $slews 0] || $slew > [lindex $slews end]} {
    fail "slew $slew ps outside the block's table ([lindex $slews 0] to [lindex $slews end] ps)"
  }
  for {set i 1} {$i < [llength $slews]} {incr i} {
    set high [lindex $slews $i]
    if {$slew <= $high} {
      set low [lindex $slews [expr {$i - 1}]]
      set fraction [expr {($slew - $low) / ($high - $low)}]
      set first [lindex $values [expr {$i - 1}]]
      return [expr {$first + $fraction * ([lindex $values $i] - $first)}]
    }
  }
}

proc pin_value {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || $value < 0 || $value > 1e5} {
    fail "no $property at [get_full_name $pin] ($value)"
  }
  return $value
}

set corner [require INSERTION_CORNER]
set clock [require INSERTION_CLOCK]
set output_port [require INSERTION_OUTPUT]
set blocks [require INSERTION_BLOCKS]
set block_pin [require INSERTION_BLOCK_PIN]

# The block's own insertion, read first because it is quick to fail
set stream [open [require_file [require INSERTION_BLOCK_LIB]]]
set block_lib [read $stream]
close $stream
set min_tree [tree_table $block_lib $block_pin min_clock_tree_path]
set max_tree [tree_table $block_lib $block_pin max_clock_tree_path]
unset block_lib

# Layout, parasitics and constraints as sign-off reads them
foreach lib [require INSERTION_LIBS] {
  read_liberty [require_file $lib]
}
read_db [require_file [require INSERTION_ODB]]
set spef [require_file [require INSERTION_SPEF]]
set divider [lindex [exec grep -m1 DIVIDER $spef] 1]
sta::set_path_divider $divider
quiet "read_spef $spef" [list read_spef $spef]
sta::set_path_divider /
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) $corner
quiet "read_sdc" [list read_sdc [require_file [require INSERTION_SDC]]]

# The block's Liberty gives its tree without the constraints' derates, so the top is read without them too
unset_timing_derate

# Every loaded clock net carries its parasitics. The tree builder leaves some leaf buffers without a
# load, and their nets have no wire to extract.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  fail "report_parasitic_annotation gave no count"
}
foreach {match name} [regexp -all -inline {\n +(\S+/\S+)} $annotation] {
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [get_property $pin clocks] eq ""} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] || [llength [get_ports -quiet -of_objects $net]]} {
    fail "clock driver $name has [llength $loads] loads and no parasitics"
  }
}

set report [open [require INSERTION_REPORT] w]
puts $report "# $corner, clock $clock rising, without derates: early arrivals are the shortest, late the longest"
puts $report [format "%-22s %9s %9s %9s %9s %9s %9s %9s" pin early_ps late_ps slew_ps tree_min tree_max reg_early reg_late]

# Blocks: the top's arrival at the clock pin, then the block's tree at the slew that reaches it
set registers_early {}
set registers_late {}
foreach block $blocks {
  set pin [get_pins -quiet $block/$block_pin]
  if {$pin eq ""} {
    fail "no pin $block/$block_pin"
  }
  set early [pin_value $pin arrival_min_rise]
  set late [pin_value $pin arrival_max_rise]
  set tree_min [lookup $min_tree [pin_value $pin slew_min_rise]]
  set tree_max [lookup $max_tree [pin_value $pin slew_max_rise]]
  lappend registers_early [expr {$early + $tree_min}]
  lappend registers_late [expr {$late + $tree_max}]
  puts $report [format "%-22s %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $block/$block_pin $early $late \
    [get_property $pin slew_max_rise] $tree_min $tree_max [lindex $registers_early end] [lindex $registers_late end]]
}

# Registers of the top itself
set spine_early {}
set spine_late {}
foreach pin [all_registers -clock $clock -clock_pins] {
  if {[lsearch -exact $blocks [lindex [split [get_full_name $pin] /] 0]] >= 0} {
    continue
  }
  lappend spine_early [pin_value $pin arrival_min_rise]
  lappend spine_late [pin_value $pin arrival_max_rise]
}
if {[llength $spine_early] == 0} {
  fail "no register of the top on $clock"
}

# Forwarded clock port
set port_pin [[sta::top_instance] find_pin $output_port]
if {$port_pin eq "NULL" || $port_pin eq ""} {
  fail "no port $output_port"
}
set port_early [pin_value $port_pin arrival_min_rise]
set port_late [pin_value $port_pin arrival_max_rise]

set summary [list \
  "block registers" [tcl::mathfunc::min {*}$registers_early] [tcl::mathfunc::max {*}$registers_late] \
    "[llength $blocks] blocks" \
  "top registers" [tcl::mathfunc::min {*}$spine_early] [tcl::mathfunc::max {*}$spine_late] "[llength $spine_early] registers" \
  $output_port $port_early $port_late port]
puts $report ""
puts $report [format "%-16s %9s %9s" "" early_ps late_ps]
foreach {name early late count} $summary {
  set line [format "%-16s %9.1f %9.1f  (%s)" $name $early $late $count]
  puts $report $line
  puts "$corner $line"
}
close $report
