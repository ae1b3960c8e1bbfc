# tdr_top floorplan: outline, tiles, rows, taps, power grid and pins

source [file join [file dirname [info script]] libraries.tcl]
read_verilog $::env(TOP_NETLIST)
link_design tdr_top
read_sdc $::env(TOP_SDC)

# Outline
# Tile corners sit on a 0.192 um step, the common pitch of M4 and M6 across and of M5 and M7 along,
# so that every tile pin stays on the top's routing tracks.
proc snap {value} {
    expr {round($value / 0.192) * 0.192}
}

set block [ord::get_db_block]
set tile_master [[ord::get_db] findMaster tdr_tile]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]

set west_x [snap $::env(TOP_EDGE_STRIP_UM)]
set east_x [snap [expr {$west_x + $tile_width + $::env(TOP_SPINE_WIDTH_UM)}]]
set south_y [snap $::env(TOP_END_STRIP_UM)]
set row_pitch [snap [expr {$tile_height + $::env(TOP_CHANNEL_UM)}]]
set die_width [expr {$east_x + $tile_width + $west_x}]
set die_height [expr {2 * $south_y + 3 * $row_pitch + $tile_height}]

set channel [expr {$row_pitch - $tile_height}]
if {$channel > 12.0} {
    error "floorplan: a channel of [format %.3f $channel] um between tiles is over 12 um"
}
puts [format "floorplan: die %.3f x %.3f um, tile %.3f x %.3f um, spine %.3f um, channel %.3f um" \
    $die_width $die_height $tile_width $tile_height [expr {$east_x - $west_x - $tile_width}] $channel]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height] -site asap7sc7p5t
source $::env(TOP_PLATFORM_DIR)/openRoad/make_tracks.tcl

# Tiles
# Two columns of four, tile 0 at the south-west and tile 4 at the south-east, all in R0.
foreach k {0 1 2 3 4 5 6 7} {
    set x [expr {$k < 4 ? $west_x : $east_x}]
    set y [expr {$south_y + ($k % 4) * $row_pitch}]
    place_macro -macro_name u_tile$k -location [list $x $y] -orientation R0 -exact
    [$block findInst u_tile$k] setPlacementStatus FIRM
}

# Keep-outs in front of the tile pins, before the rows are cut
source [file join [file dirname [info script]] keepouts.tcl]

# Rows and taps
tapcell -distance $::env(TOP_TAP_DISTANCE_UM) \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $::env(TOP_ROWS_HALO_UM) \
    -halo_width_y $::env(TOP_ROWS_HALO_UM)
save_stage 2_1_floorplan

# Power grid
source [file join [file dirname [info script]] pdn.tcl]
save_stage 2_2_pdn

# Pins
source [file join [file dirname [info script]] pins.tcl]
save_stage 2_floorplan
