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

# Time one corner only, so that the view carries that corner's delays alone. The flow's stages
# time SS and FF only, so the typical Liberty is read here.
if {$corner eq "tt"} {
  set libs $platform/lib/NLDM
  set ::corners tt
  define_corners tt
  foreach file [glob $libs/asap7sc7p5t_*_{LVT,RVT,SLVT}_TT_nldm_*.lib*] {
    if {![string match *FAKE* $file] && ![string match *250407* $file]} { read_liberty -corner tt $file }
  }
  foreach master $sram_masters {
    read_liberty -corner tt $libs/$master.lib
  }
  source $platform/setRC.tcl
  read_sdc $sdc
} else {
  load_timing $corner $sdc
}

# The kit has one set of extraction rules, so every corner reads the one extracted SPEF
read_spef -corner $corner $build/6_final_ss.spef
report_slack
write_timing_model -library_name smu_top_$corner -cell_name smu_top $views/smu_top_$corner.lib
puts "views: wrote smu_top_$corner.lib"

# Write the abstract once
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/smu_top.lef
  puts "views: wrote smu_top.lef"
}
