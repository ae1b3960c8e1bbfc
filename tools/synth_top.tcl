# Synthesis of the top: gatesyn tools/synth_top.tcl TOP OUT_DIR SDC THREADS LIBS DONT_USE BLOCKS FILES...
# Each module named in BLOCKS is a hardened block, read from its RTL as ports alone.
lassign $argv top out sdc threads libs dont_use blocks
set files [lrange $argv 7 end]
file mkdir $out

set_thread_count $threads
foreach lib $libs { read_liberty $lib }
set_dont_use $dont_use

# Equivalence pairs registers by name and polarity, and the reset pipeline's equal stages must stay
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set boxes {}
foreach block $blocks { lappend boxes -blackbox $block }
read_rtl -top $top {*}$boxes {*}$files
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages -removed $out/removed.txt

report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 -group_path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv
write_netlist $out/$top.v
