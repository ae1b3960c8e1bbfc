# Scan flip-flops in place of the plain ones

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# SDFH has QN alone, like DFFHQN, so the swap keeps every data connection and the chains invert.
# The database swaps masters only between equal pin lists, so each flip-flop is made again under its
# own name, which keeps it paired with its RTL register.
set swapped 0
set left {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $name -> size flavour]} {
    set master [$db findMaster SDFHx${size}_ASAP7_75t_${flavour}]
    if {$master eq "NULL"} { utl::error FLW 810 "no scan twin for $name" }
    set inst_name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $master $inst_name]
    if {$inst eq "NULL"} { utl::error FLW 811 "could not make $inst_name again as [$master getName]" }
    foreach {pin net} $connections { [$inst findITerm $pin] connect $net }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $name]} {
    lappend left "[$inst getName] ($name)"
  }
}
if {[llength $left]} { utl::error FLW 812 "flip-flops without a scan twin: [lrange $left 0 9]" }
puts "Scan swap: $swapped flip-flops now SDFH, their SE on [$scan_enable getName]"
