# Synthesis of one hardened block: gatesyn tools/synth.tcl TOP OUT_DIR SDC THREADS LIBS DONT_USE FILES...
lassign $argv top out sdc threads libs dont_use
set files [lrange $argv 6 end]
file mkdir $out

set_thread_count $threads
foreach lib $libs { read_liberty $lib }
set_dont_use $dont_use

# Equivalence against the RTL pairs registers by name and polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $top {*}$files
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages -removed $out/removed.txt

report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 -group_path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv
write_netlist $out/$top.v
