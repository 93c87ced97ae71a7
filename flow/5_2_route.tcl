# Detailed routing
source flow/common.tcl
load_stage
set ::clock_tree_built 1
load_timing {ss ff}

# Route on M2 to M7 from the global routing guides, to convergence
set_routing_layers -signal M2-M7 -clock M4-M7
file mkdir $build/reports
detailed_route \
  -output_drc $build/reports/5_2_route_drc.rpt -drc_report_iter_step 5 -verbose 1
puts "route: detailed routing done at [expr {[clock seconds] - $stage_start}] s"

# Check antennas and count what the router left
check_antennas -report_file $build/reports/antennas.txt
set violations 0
if {[file exists $build/reports/5_2_route_drc.rpt]} {
  set report [open $build/reports/5_2_route_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $report]]
  close $report
}
puts "route: $violations routing violations left"

save_stage
