# Placed tile against its constraints: every endpoint timed, each supply net a connected grid

foreach lib $::env(TILE_LIBS) { read_liberty $lib }
read_db $::env(TILE_ODB)
puts "Reading constraints $::env(TILE_CHECK_SDC)"
read_sdc $::env(TILE_CHECK_SDC)
puts "Constraints read"
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

set failures {}

# Unconstrained endpoints, unclocked registers, inputs without delays, loops
with_output_to_variable setup_report { check_setup -verbose }
if {[string trim $setup_report] ne ""} {
  puts $setup_report
  lappend failures "check_setup reports [llength [regexp -all -inline {Warning:[^\n]*} $setup_report]] kinds of problem"
}

# Supply grid of each net
foreach net {VDD VSS} {
  if {[catch { check_power_grid -net $net } message]} { lappend failures "power grid of $net: $message" }
}

# Worst paths at the slow corner, as placed
set report $::env(TILE_REPORT)
report_checks -path_delay max -group_path_count 10 -format end > $report
report_checks -path_delay max -path_group clk -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_worst_slack -max -digits 1 >> $report
report_tns -digits 1 >> $report
puts "Setup at the slow corner: WNS [format %.1f [worst_slack -max]] ps, TNS [format %.1f [total_negative_slack -max]] ps"

if {[llength $failures]} {
  foreach failure $failures { puts "FAIL: $failure" }
  exit 1
}
puts "Placed checks passed"
