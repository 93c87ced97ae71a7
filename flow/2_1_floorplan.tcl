# Floorplan
source flow/common.tcl
load_stage
set block [ord::get_db_block]

# Sum cell and macro areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2" $cell_area $macro_area]

# Hold the core at the outline fixed at RTL freeze, 4768 sites by 596 rows
set core_width [expr {4768 * 0.054}]
set core_height [expr {596 * 0.27}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Print the outline
set core [$block getCoreArea]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um at (%.3f %.3f), ratio %.2f, utilization %.1f%%" \
  $die_width $die_height \
  [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]] \
  [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core yMin]] \
  [expr {double([$core dx]) / [$core dy]}] \
  [expr {100.0 * ($cell_area + $macro_area) / ([ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]])}]]

save_stage
