# Parasitics of a routed layout, extracted by OpenROAD from its DEF as sign-off extracts them
#
# The router's own extraction gave the clock tree's arrivals 9 to 17 ps earlier than OpenROAD's
# extractor on the same layout (run top-38, both read in the router's timer). The technology LEF
# gives the cut layers no resistance, so each takes the platform's via resistance (set_layer_rc
# -via in its setRC.tcl, in kilohms).

foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

set file [open $::env(EXTRACT_PLATFORM_DIR)/setRC.tcl]
set cuts 0
foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kohm]} {
        set layer [[ord::get_db_tech] findLayer $name]
        if {$layer eq "NULL"} {
            error "extract: no cut layer $name in the technology"
        }
        $layer setResistance [expr {$kohm * 1000.0}]
        incr cuts
    }
}
close $file
if {$cuts == 0} {
    error "extract: no via resistance in $::env(EXTRACT_PLATFORM_DIR)/setRC.tcl"
}
puts "extract: resistance of $cuts cut layers from the platform"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
