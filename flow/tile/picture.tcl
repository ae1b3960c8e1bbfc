# Picture of a tile DEF: cells by placement, pins and the power grid

set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach flavour {R L SL} { read_lef $platform/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
read_def $::env(TILE_PICTURE_DEF)
save_image -resolution 0.05 $::env(TILE_PICTURE)
