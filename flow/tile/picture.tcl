# Picture of a tile DEF, the registers of each group in a colour of their own

set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach flavour {R L SL} { read_lef $platform/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
read_def $::env(TILE_PICTURE_DEF)

# Highlight groups 0 to 5 are green, yellow, cyan, magenta, red and dark green: write ports, read
# ports, down arrays, up arrays, control with the lane shifts, and the test bus
proc draw_picture {} {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  set group 0
  foreach pattern {g_wr* g_rd* g_dn* g_up* u_ctrl* u_tbus*} {
    select -type Inst -name $pattern -highlight $group
    incr group
  }
  gui::clear_selections
  save_image -width $::env(TILE_PICTURE_WIDTH) [file normalize $::env(TILE_PICTURE)]
}

# save_image draws nothing until the window exists, so the drawing runs inside it
gui::show draw_picture false
