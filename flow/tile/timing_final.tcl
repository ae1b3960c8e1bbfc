# Routed tile at one corner, with its extracted parasitics and the flow's own constraints

foreach lib $::env(TILE_CORNER_LIBS) { read_liberty $lib }
read_db $::env(TILE_ODB)
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
read_spef $::env(TILE_SPEF)

set report $::env(TILE_REPORT)
report_checks -path_delay max -group_path_count 20 -format end > $report
report_checks -path_delay min -group_path_count 20 -format end >> $report
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
report_clock_skew >> $report
report_clock_latency >> $report
puts [format "Corner %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $::env(TILE_CORNER) \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
