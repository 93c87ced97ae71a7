# Layout picture
source flow/common.tcl
load_stage

# Show cells, macros and, once routed, the signal wires above M1
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
foreach layer {M2 M3 M4 M5 M6 M7} {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
set die [[ord::get_db_block] getDieArea]
save_image -width 900 -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}] $::env(IMAGE)
puts "layout image: wrote $::env(IMAGE)"
exit
