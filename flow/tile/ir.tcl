# Static drop of the tile grid, fed where the top's M7 straps land on the tile's M6 straps

foreach lib $::env(TILE_CORNER_LIBS) { read_liberty $lib }
read_db $::env(TILE_ODB)
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
read_spef $::env(TILE_SPEF)

set supply 0.7
set estimate_mw $::env(TILE_POWER_MW)
set limit_pct $::env(TILE_IR_LIMIT_PCT)

# Static drop is linear in current, so the drop at the default activity is scaled to the power
# estimate of the workload. The default activity is no workload and is only reported.
report_power
set power_mw [expr {[lindex [sta::design_power [sta::cmd_scene]] 3] * 1e3}]
puts [format "Power at default activity: %.2f mW" $power_mw]

# Sources: one on each M6 strap under each top M7 strap of the same net. The top's M7 pairs repeat
# every 10.8 um, VDD 0.544 um wide at 2.0 um and VSS 0.64 um to the right of it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set m7_pitch 10.8
set m7_width 0.544
set m7_offset [dict create VDD 2.0 VSS 2.64]
set worst_pct 0
foreach net_name {VDD VSS} {
  set volts [expr {$net_name eq "VDD" ? $supply : 0.0}]
  set source_file $::env(TILE_IR_DIR)/$net_name.sources
  set channel [open $source_file w]
  set count 0
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} continue
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set x [expr {[dict get $m7_offset $net_name] + $m7_width / 2}]
      while {$x < [$die xMax] / double($dbu)} {
        if {$x * $dbu >= [$box xMin] && $x * $dbu <= [$box xMax]} {
          puts $channel [format "%.3f, %.3f, %.3f, %.3f" $x $y $m7_width $volts]
          incr count
        }
        set x [expr {$x + $m7_pitch}]
      }
    }
  }
  close $channel
  puts "$net_name: $count sources on M6"

  set_pdnsim_net_voltage -net $net_name -voltage $volts
  with_output_to_variable grid_report {
    analyze_power_grid -net $net_name -vsrc $source_file -voltage_file $::env(TILE_IR_DIR)/$net_name.voltage.csv
  }
  puts $grid_report
  if {![regexp {Worstcase IR drop:\s*([0-9.eE+-]+)} $grid_report -> drop_v]} {
    utl::error FLW 830 "no worst-case drop in the report of $net_name"
  }
  set drop_pct [expr {100.0 * $drop_v / $supply}]
  set scaled_pct [expr {$drop_pct * $estimate_mw / $power_mw}]
  puts [format "%s: worst drop %.3f mV (%.3f%%) at %.2f mW, %.3f%% at %.1f mW" \
    $net_name [expr {$drop_v * 1e3}] $drop_pct $power_mw $scaled_pct $estimate_mw]
  set worst_pct [expr {max($worst_pct, $scaled_pct)}]
}

if {$worst_pct > $limit_pct} {
  puts [format "FAIL: worst drop %.3f%% at %.1f mW is over the limit of %.2f%%" $worst_pct $estimate_mw $limit_pct]
  exit 1
}
puts [format "Grid drop passed: %.3f%% at %.1f mW against %.2f%%" $worst_pct $estimate_mw $limit_pct]
