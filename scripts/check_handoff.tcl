# Read-back of the hand-off views in OpenROAD, as chip integration reads them

set views $::env(CHECK_VIEWS)
set levels {tdr_tile tdr_top}
set corners {slow typical fast}
set modes {func shift}
array set obstructed {tdr_tile {M1 M2 M3 M4 M5 M6} tdr_top {M1 M2 M3 M4 M5 M6 M7 M8 M9}}

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc view {name} {
  set path [file join $::views $name]
  if {![file isfile $path] || [file size $path] == 0} {
    fail "missing view $name in $::views"
  }
  return $path
}

# Runs a command and returns what it printed; an error in it fails the run
proc captured {label command} {
  sta::redirect_string_begin
  set status [catch {uplevel #0 $command} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$status} {
    fail "$label: $message"
  }
  return $text
}

# The same, failing also on any warning that the command prints
proc quiet {label command} {
  set text [captured $label $command]
  set found [regexp -all -line -inline {^.*(WARNING|ERROR|Warning|Error).*$} $text]
  if {[llength $found]} {
    fail "$label: [llength $found] warnings or errors, the first: [lindex $found 0]"
  }
}

foreach lef $::env(CHECK_KIT_LEFS) {
  read_lef $lef
}

# Files, abstracts and Liberty of both levels
if {$::env(CHECK_STEP) eq "views"} {
  foreach level $levels {
    foreach name [list $level.gds $level.lef $level.v ${level}_pg.v $level.spef] {
      view $name
    }
    foreach corner $corners {
      view ${level}_$corner.lib
    }
    foreach mode $modes {
      view ${level}_$mode.sdc
    }
  }
  view README.txt
  puts "ok: every view of [join $levels { and }] is in $views"

  # Abstracts: a block with a shape for every pin and an obstruction on each routing layer
  foreach level $levels {
    read_lef [view $level.lef]
    set master [[ord::get_db] findMaster $level]
    if {$master eq "NULL" || ![$master isBlock]} {
      fail "$level.lef has no block $level"
    }
    set layers {}
    foreach box [$master getObstructions] {
      dict set layers [[$box getTechLayer] getName] 1
    }
    foreach layer $obstructed($level) {
      if {![dict exists $layers $layer]} {
        fail "$level.lef has no obstruction on $layer"
      }
    }
    set pins {}
    foreach term [$master getMTerms] {
      set shapes 0
      foreach pin [$term getMPins] {
        incr shapes [llength [$pin getGeometry]]
      }
      if {$shapes == 0} {
        fail "$level.lef: pin [$term getName] has no shape"
      }
      if {[$term getSigType] ni {POWER GROUND}} {
        dict set pins [$term getName] [string tolower [$term getIoType]]
      }
    }
    set size [format "%.3f x %.3f um" [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]]
    puts "ok: $level.lef, $size, [dict size $pins] signal pins, obstructions on [dict keys $layers]"
    set lef_pins($level) $pins
  }

  # Liberty: the abstract's signal pins, each in the same direction, at every corner
  foreach level $levels {
    foreach corner $corners {
      quiet "${level}_$corner.lib" [list read_liberty [view ${level}_$corner.lib]]
      set cell [get_lib_cells ${level}_$corner/$level]
      if {$cell eq ""} {
        fail "${level}_$corner.lib has no cell $level"
      }
      set ports {}
      set iterator [$cell liberty_port_iterator]
      while {[$iterator has_next]} {
        set port [$iterator next]
        if {[$port is_pwr_gnd]} continue
        set bits [list $port]
        if {[$port is_bus]} {
          set bits {}
          set members [$port member_iterator]
          while {[$members has_next]} {
            lappend bits [$members next]
          }
          $members finish
        }
        foreach bit $bits {
          dict set ports [$bit name] [get_property $bit direction]
        }
      }
      $iterator finish
      foreach {name direction} $lef_pins($level) {
        if {![dict exists $ports $name]} {
          fail "${level}_$corner.lib has no pin $name"
        }
        if {[dict get $ports $name] ne $direction} {
          fail "${level}_$corner.lib: pin $name is [dict get $ports $name], the abstract's is $direction"
        }
      }
      if {[dict size $ports] != [dict size $lef_pins($level)]} {
        fail "${level}_$corner.lib has [dict size $ports] signal pins, the abstract [dict size $lef_pins($level)]"
      }
      puts "ok: ${level}_$corner.lib, cell $level with the abstract's [dict size $ports] pins"
    }
  }
  puts "PASS views"
  exit 0
}

# Timing of one level in one mode at one corner
set level $::env(CHECK_LEVEL)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set label "$level $mode $corner"

foreach lib $::env(CHECK_KIT_LIBS) {
  read_liberty $lib
}
if {$level eq "tdr_top"} {
  read_lef [view tdr_tile.lef]
  quiet "tdr_tile_$corner.lib" [list read_liberty [view tdr_tile_$corner.lib]]
}
read_verilog [view $level.v]
quiet "$label link" [list link_design $level]

set instances 0
set untimed {}
foreach instance [get_cells *] {
  incr instances
  if {[$instance liberty_cell] eq "NULL"} {
    lappend untimed [get_full_name $instance]
  }
}
if {[llength $untimed]} {
  fail "$label: [llength $untimed] of $instances instances have no timing view, the first [lindex $untimed 0]"
}
puts "ok: $level.v linked, $instances instances, each with a timing view"

quiet "$label ${level}_$mode.sdc" [list read_sdc [view ${level}_$mode.sdc]]
quiet "$label $level.spef" [list read_spef [view $level.spef]]

# A driver whose net has no load has no wire either, so no extraction can annotate it: such nets
# are listed and counted apart, as sign-off counts only loaded nets.
set annotation [captured "$label annotation" {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "$label: report_parasitic_annotation printed no count"
}
set listed [regexp -all -line -inline {^ (\S+)$} $annotation]
if {[llength $listed] != 2 * ($unannotated + $partial)} {
  fail "$label: report_parasitic_annotation listed [expr {[llength $listed] / 2}] drivers for [expr {$unannotated + $partial}]"
}
set loaded 0
set unloaded 0
foreach {line driver} $listed {
  set pin [get_pins -quiet $driver]
  if {$pin eq ""} {
    set pin [get_ports $driver]
  }
  set net [get_nets -of_objects $pin]
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads]} {
    incr loaded
  } else {
    incr unloaded
  }
}
if {$loaded} {
  fail "$label: $loaded loaded nets without parasitics ($unannotated unannotated, $partial partially annotated drivers)"
}
puts "ok: every loaded net of $level annotated from $level.spef; $unloaded nets without a load have none"

# Slack is reported, not judged: sign-off holds the limits
set unconstrained 0
regexp {There (?:is|are) (\d+) unconstrained endpoint} \
  [captured "$label check_setup" {check_setup -verbose -unconstrained_endpoints}] -> unconstrained
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "ok: %s timed, setup WNS %.2f ps, hold WNS %.2f ps, %d unconstrained endpoints" $label $setup $hold $unconstrained]
report_checks -path_delay min_max -format full_clock_expanded -digits 2 > $::env(CHECK_REPORT)
puts "PASS timing $label"
