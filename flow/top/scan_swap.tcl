# Scan flip-flops in place of the spine's plain ones

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    utl::error FLW 830 "scan_en drives nothing; the tiles' scan enable should hang on it"
}

# Reset synchronizer stages stay plain flip-flops and out of every chain, because a chain that shifts
# through them would sample the asynchronous reset. As in the tile, SDFH has QN alone like DFFHQN,
# and each flip-flop is made again under its own name so that it stays paired with its RTL register.
set swapped 0
set kept {}
set left {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match {u_reset_pipeline.u_*_sync.*} [$inst getName]]} {
        lappend kept [$inst getName]
        continue
    }
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $name -> size flavour]} {
        set master [$db findMaster SDFHx${size}_ASAP7_75t_${flavour}]
        if {$master eq "NULL"} {
            utl::error FLW 831 "no scan twin for $name"
        }
        set inst_name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $master $inst_name]
        foreach {pin net} $connections {
            [$inst findITerm $pin] connect $net
        }
        [$inst findITerm SE] connect $scan_enable
        incr swapped
    } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $name]} {
        lappend left "[$inst getName] ($name)"
    }
}
if {[llength $left]} {
    utl::error FLW 832 "flip-flops without a scan twin: [lrange $left 0 9]"
}
if {[llength $kept] != 6} {
    utl::error FLW 833 "expected the six reset synchronizer stages, found [llength $kept]: $kept"
}
global_connect
puts "Scan swap: $swapped flip-flops now SDFH, their SE on [$scan_enable getName]; [llength $kept] synchronizer stages left plain"
