# Layout picture from a DEF
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false

# The window has no size offscreen, so the area and width are given.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list [expr { [$die xMin] / double($units) }] [expr { [$die yMin] / double($units) }] \
  [expr { [$die xMax] / double($units) }] [expr { [$die yMax] / double($units) }]]
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
