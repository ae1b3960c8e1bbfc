# Technology, cells and the tile abstract

read_lef $::env(TOP_TECH_LEF)
read_lef $::env(TOP_CELL_LEF)
read_lef $::env(TOP_LVT_CELL_LEF)
read_lef $::env(TOP_TILE_LEF)

# Corners
# The floorplan and placement time the slow corner alone. From the clock tree on, TOP_CORNERS names
# the corners that are repaired together (slow fast).
set corners {slow}
if {[info exists ::env(TOP_CORNERS)]} {
    set corners $::env(TOP_CORNERS)
}
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach corner $corners {
    set libs [concat $::env(TOP_[string toupper $corner]_LIBS) $::env(TOP_LVT_[string toupper $corner]_LIBS)]
    set tile_lib $::env(TOP_TILE_[string toupper $corner]_LIB)
    if {[file exists $tile_lib]} {
        lappend libs $tile_lib
    } elseif {[llength $corners] > 1} {
        error "no tile Liberty at $tile_lib for corner $corner"
    } else {
        puts "WARNING: no tile Liberty at $tile_lib; the tiles are not timed"
    }
    foreach lib $libs {
        if {[llength $corners] > 1} {
            read_liberty -corner $corner $lib
        } else {
            read_liberty $lib
        }
    }
}

proc results {name} {
    file mkdir $::env(TOP_RESULTS)
    return [file join $::env(TOP_RESULTS) $name]
}

proc microns {dbu} {
    expr {$dbu / double([[[ord::get_db] getTech] getDbUnitsPerMicron])}
}

proc dbu {microns} {
    expr {round($microns * [[[ord::get_db] getTech] getDbUnitsPerMicron])}
}

proc save_stage {name} {
    write_db [results $name.odb]
    write_def [results $name.def]
}
