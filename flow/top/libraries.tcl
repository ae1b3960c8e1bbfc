# Technology, cells and the tile abstract

read_lef $::env(TOP_TECH_LEF)
read_lef $::env(TOP_CELL_LEF)
read_lef $::env(TOP_TILE_LEF)

foreach lib $::env(TOP_SLOW_LIBS) {
    read_liberty $lib
}
if {[file exists $::env(TOP_TILE_SLOW_LIB)]} {
    read_liberty $::env(TOP_TILE_SLOW_LIB)
} else {
    puts "WARNING: no tile Liberty at $::env(TOP_TILE_SLOW_LIB); the tiles are not timed"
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
