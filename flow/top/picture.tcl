# Picture of a top DEF, the spine's blocks each in a colour of their own

read_lef $::env(TOP_TECH_LEF)
read_lef $::env(TOP_CELL_LEF)
read_lef $::env(TOP_LVT_CELL_LEF)
read_lef $::env(TOP_SLVT_CELL_LEF)
read_lef $::env(TOP_TILE_LEF)
read_def $::env(TOP_PICTURE_DEF)

# Highlight groups 0 to 5 are green, yellow, cyan, magenta, red and dark green: counter totals, ring
# master, AXI slave, reset pipeline and clocks, input port buffers and output port buffers
proc draw_picture {} {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Layers/*" visible false
    set group 0
    foreach pattern {u_counter_totals* u_ring_master* u_axi_slave* {u_reset_pipeline* u_clock*} input* output*} {
        foreach name $pattern {
            select -type Inst -name $name -highlight $group
        }
        incr group
    }
    gui::clear_selections
    save_image -width $::env(TOP_PICTURE_WIDTH) [file normalize $::env(TOP_PICTURE)]
}

# save_image draws nothing until the window exists, so the drawing runs inside it
gui::show draw_picture false
