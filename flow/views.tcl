# Hand-off views
source flow/common.tcl
load_stage
set ::clock_tree_built 1
set corner $::env(CORNER)
set views $::env(VIEWS)
file mkdir $views

# Constraints without set_driving_cell, which write_timing_model would count into every arc
set source [open $::env(PROJECT_ROOT)/constraints/func.sdc]
set text [read $source]
close $source
set sdc $views/smu_top_views.sdc
set target [open $sdc w]
puts -nonewline $target [regsub -all -line {^set_driving_cell .*$} $text {}]
close $target

# Time one corner only, so that the view carries that corner's delays alone
load_timing $corner $sdc
read_spef -corner $corner $build/6_final_$corner.spef
report_slack
write_timing_model -library_name smu_top_$corner -cell_name smu_top $views/smu_top_$corner.lib
puts "views: wrote smu_top_$corner.lib"

# Write the abstract once
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/smu_top.lef
  puts "views: wrote smu_top.lef"
}
