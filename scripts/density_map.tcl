# Placement density picture
source flow/common.tcl
load_stage

# Show cells and macros under the density heat map
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::set_heatmap Placement GridX 5
gui::set_heatmap Placement GridY 5
gui::set_heatmap Placement ShowLegend 1
gui::set_heatmap Placement rebuild
set die [[ord::get_db_block] getDieArea]
set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.25}]
save_image -resolution $resolution -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}] $::env(IMAGE)
puts "density map: wrote $::env(IMAGE)"
exit
