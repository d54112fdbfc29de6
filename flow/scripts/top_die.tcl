# Die and core of the top, sized from the tile outline
source $::env(FLOW_DIR)/scripts/top_geometry.tcl

# Rows run up to the die edge, so that repeaters can stand anywhere in the channels.
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list 0 0 $die_width $die_height]
utl::info FLW 952 [format "Die %.2f x %.2f um from a %.2f x %.2f um tile." \
  $die_width $die_height $tile_width $tile_height]
