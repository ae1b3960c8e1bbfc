# Tile floorplan, supply and scan targets, held against a DEF of the floorplan or of the placed tile

set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach flavour {R L SL} { read_lef $platform/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
read_def $::env(TILE_CHECK_DEF)
set stage $::env(TILE_CHECK_STAGE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set failures {}
proc fail {text} {
  global failures
  lappend failures $text
  puts "FAIL: $text"
}
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# Outline: a rectangle 1.6 times as tall as wide
set die [$block getDieArea]
set die_w [um [$die dx]]
set die_h [um [$die dy]]
set ratio [expr {$die_h / $die_w}]
puts [format "Outline %.3f x %.3f um, height over width %.3f" $die_w $die_h $ratio]
if {abs($ratio - 1.6) > 0.016} { fail [format "outline ratio %.3f, not 1.6 within 1%%" $ratio] }

# Utilization: 52% at the start, scan flip-flops in place; later stages only report it
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set counted 0
set slvt 0
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^(FILLER|DECAP)} $name]} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[string match TAPCELL* $name]} continue
  incr counted
  if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
  if {[string match DFFHQN* $name]} { incr plain }
}
set utilization [expr {100.0 * $cell_area / $core_area}]
puts [format "Utilization %.1f%% of a core of %.0f um2 (%s)" $utilization $core_area $stage]
if {$stage eq "floorplan" && abs($utilization - 52.0) > 1.5} {
  fail [format "starting utilization %.1f%%, not 52%% within 1.5" $utilization]
}
if {$plain} { fail "$plain plain flip-flops, where scan flip-flops belong" }

# SLVT share of the logic cells
set share [expr {100.0 * $slvt / $counted}]
puts [format "SLVT %d of %d cells, %.1f%%" $slvt $counted $share]
if {$share > 28.0} { fail [format "SLVT share %.1f%% is over 28%%" $share] }

# Supply pins of every cell, taps included
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_pins
      if {$open_pins <= 10} { puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
    }
  }
}
if {$open_pins} { fail "$open_pins supply pins are not on a supply net of their kind" }

# Pin sides and layers
proc pin_box {bterm} {
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq ""} { return {} }
  set box [lindex [$bpin getBoxes] 0]
  return [list [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc edge_of {box} {
  global die_w die_h
  lassign $box layer x0 y0 x1 y1
  if {$x0 < 0.01} { return west }
  if {$x1 > $die_w - 0.01} { return east }
  if {$y0 < 0.01} { return south }
  if {$y1 > $die_h - 0.01} { return north }
  return inside
}
set rules {
  {phy_*     west  {M4 M6}}
  {tsv_*     east  {M4 M6}}
  {tbus_in*  south {M5}}
  {tbus_out* north {M5}}
  {cfg_*     south {M5}}
  {scan_*    south {M5}}
  {clk       south {M5}}
  {rst_n     south {M5}}
}
set pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [pin_box $bterm]
  if {$box eq ""} { fail "pin $name has no shape"; continue }
  dict set pins $name $box
  set matched 0
  foreach rule $rules {
    lassign $rule pattern side layers
    if {![string match $pattern $name]} continue
    set matched 1
    if {[edge_of $box] ne $side} { fail "pin $name on the [edge_of $box] edge, not $side" }
    if {[lindex $box 0] ni $layers} { fail "pin $name on [lindex $box 0], not $layers" }
    break
  }
  if {!$matched} { fail "pin $name has no rule" }
}
proc centre_x {box} { return [expr {([lindex $box 1] + [lindex $box 3]) / 2}] }
proc centre_y {box} { return [expr {([lindex $box 2] + [lindex $box 4]) / 2}] }

# PHY pins in PC order from the south, TSV pins in array order from the south
set core_y0 [um [$core yMin]]
set core_h [um [$core dy]]
dict for {name box} $pins {
  if {[regexp {^phy_(wr|rd)_(valid|ready)\[(\d+)\]$} $name -> - - pc] ||
      [regexp {^phy_(wr|rd)_(data)\[(\d+)\]$} $name -> - - bit] ||
      [regexp {^phy_(wr|rd)_(dbi|ecc)\[(\d+)\]$} $name -> - - byte] ||
      [regexp {^phy_wr_bg\[(\d+)\]$} $name -> group]} {
    if {[info exists bit]} { set pc [expr {$bit / 64}]; unset bit }
    if {[info exists byte]} { set pc [expr {$byte / 8}]; unset byte }
    if {[info exists group]} { set pc [expr {$group / 2}]; unset group }
    set segment [expr {int(([centre_y $box] - $core_y0) / ($core_h / 8))}]
    if {$segment != $pc} { fail "pin $name lies in the segment of PC $segment, not PC $pc" }
  }
  if {[regexp {^tsv_(dn|up)_lane\[(\d+)\]$} $name -> - lane]} {
    set array [expr {$lane / 80}]
    set segment [expr {int(([centre_y $box] - $core_y0) / ($core_h / 4))}]
    if {$segment != $array} { fail "pin $name lies in the segment of array $segment, not array $array" }
  }
}

# Via-lane order within each array, down and up lanes of one TSV side by side
for {set lane 1} {$lane < 320} {incr lane} {
  if {$lane % 80 == 0} continue
  foreach direction {dn up} {
    set here [centre_y [dict get $pins "tsv_${direction}_lane\[$lane\]"]]
    set below [centre_y [dict get $pins "tsv_${direction}_lane\[[expr {$lane - 1}]\]"]]
    if {$here <= $below} { fail "tsv_${direction}_lane\[$lane\] is not above lane [expr {$lane - 1}]" }
  }
  set gap [expr {abs([centre_y [dict get $pins "tsv_dn_lane\[$lane\]"]] - [centre_y [dict get $pins "tsv_up_lane\[$lane\]"]])}]
  if {$gap > 0.5} { fail [format "down and up lane %d are %.2f um apart" $lane $gap] }
}

# Test bus: the same x at both edges, one band
set band {}
for {set bit 0} {$bit < 288} {incr bit} {
  set south [centre_x [dict get $pins "tbus_in\[$bit\]"]]
  set north [centre_x [dict get $pins "tbus_out\[$bit\]"]]
  if {abs($south - $north) > 0.001} { fail "tbus_in\[$bit\] and tbus_out\[$bit\] differ in x" }
  lappend band $south
}
set band [lsort -real $band]
puts [format "Test-bus band x %.3f to %.3f um" [lindex $band 0] [lindex $band end]]

# Ring and scan pins in the south-west corner, clock and reset at the middle of the south edge
dict for {name box} $pins {
  if {[string match cfg_* $name] || [string match scan_* $name]} {
    if {[centre_x $box] > $die_w / 4 || [centre_x $box] > [lindex $band 0]} { fail "pin $name is not at the south-west corner" }
  }
  if {$name eq "clk" || $name eq "rst_n"} {
    if {abs([centre_x $box] - $die_w / 2) > 1.0} { fail "pin $name is not at the middle of the south edge" }
  }
}

# Signal layers within M2 to M6 in the flow, supply layers M1 to M6 in the grid
if {$::env(MIN_ROUTING_LAYER) ne "M2" || $::env(MAX_ROUTING_LAYER) ne "M6"} {
  fail "the flow routes $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), not M2 to M6"
}
set allowed {M1 M2 M3 M4 M5 M6 V1 V2 V3 V4 V5}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer ni $allowed} { fail "supply net [$net getName] has a shape on $layer"; break }
    }
  }
}
set def_file [open $::env(TILE_CHECK_DEF)]
set in_nets 0
set high 0
while {[gets $def_file line] >= 0} {
  if {[regexp {^NETS } $line]} { set in_nets 1 } elseif {[regexp {^END NETS} $line]} { set in_nets 0 }
  if {$in_nets && [regexp {(ROUTED|NEW) (M[789]|Pad)\M} $line]} { incr high }
}
close $def_file
if {$high} { fail "$high signal wires above M6" }

# Scan chains, placed tile only: 16, each from scan_in[k] to scan_out[k], every flip-flop on one
proc through_buffers {net} {
  # the sinks of a net past buffers and inverters, with the number of inversions
  set found {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net inversions
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        lappend queue [list [[$inst getFirstOutput] getNet] $inversions]
      } elseif {[string match INV* $master]} {
        lappend queue [list [[$inst getFirstOutput] getNet] [expr {$inversions + 1}]]
      } else {
        lappend found $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend found $bterm }
    }
  }
  return $found
}
if {$stage eq "place"} {
  set on_chain {}
  set chains 0
  for {set chain 0} {$chain < 16} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set inst "NULL"
    while {1} {
      set scan_inputs {}
      set outputs {}
      foreach sink [through_buffers $net] {
        if {[string match *dbBTerm* $sink]} { lappend outputs [$sink getName]; continue }
        if {[[$sink getMTerm] getName] eq "SI"} { lappend scan_inputs $sink }
      }
      if {[llength $scan_inputs] == 0} {
        if {"scan_out\[$chain\]" ni $outputs} { fail "chain $chain stops after $length flip-flops, not at scan_out\[$chain\]" } else { incr chains }
        break
      }
      if {[lsearch -glob $outputs scan_out*] >= 0} { fail "chain $chain reaches a scan output and goes on" }
      if {[llength $scan_inputs] != 1} { fail "chain $chain forks or stops after $length flip-flops"; break }
      set inst [[lindex $scan_inputs 0] getInst]
      if {[dict exists $on_chain [$inst getName]]} { fail "chain $chain meets [$inst getName] again"; break }
      dict set on_chain [$inst getName] $chain
      incr length
      set net [[$inst findITerm QN] getNet]
    }
    puts "Scan chain $chain: $length flip-flops"
  }
  set scan_flops 0
  foreach inst [$block getInsts] { if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops } }
  puts "Scan chains: $chains whole, [dict size $on_chain] of $scan_flops scan flip-flops on them"
  if {$chains != 16} { fail "$chains whole scan chains, not 16" }
  if {[dict size $on_chain] != $scan_flops} { fail "[expr {$scan_flops - [dict size $on_chain]}] scan flip-flops are on no chain" }
}

if {[llength $failures]} {
  puts "Floorplan check failed: [llength $failures] findings"
  exit 1
}
puts "Floorplan check passed ($stage)"
