# The register that sign-off's at_mean_arrival takes as the clock's mean arrival, at one corner, as
# sign-off reads the layout: in OpenROAD, with sign-off's SDC procedures loaded ahead of the constraints

foreach lef $::env(PORT_REFERENCE_LEFS) {
    read_lef $lef
}
foreach lib $::env(PORT_REFERENCE_LIBS) {
    read_liberty $lib
}
read_def $::env(PORT_REFERENCE_DEF)
read_spef $::env(PORT_REFERENCE_SPEF)
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(PORT_REFERENCE_MODE)
read_sdc $::env(PORT_REFERENCE_SDC)

set words [at_mean_arrival $::env(PORT_REFERENCE_CLOCK)]
if {[llength $words] != 4} {
    error "port reference: no register is clocked by $::env(PORT_REFERENCE_CLOCK) after the tree"
}
set name [get_full_name [lindex $words 3]]
set file [open $::env(PORT_REFERENCE_FILE) w]
puts $file $name
close $file
puts "Port reference at corner $::env(PORT_REFERENCE_CORNER): $name, mean arrival\
    [format %.2f [mean_clock_arrival $::env(PORT_REFERENCE_CLOCK)]] ps"
