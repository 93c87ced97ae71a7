# Timing repair after the tree
source flow/common.tcl
load_stage
set ::clock_tree_built 1
load_timing {ss ff}
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_slack

# Repair setup at both corners, with margin for routing
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization 75
report_slack
puts "repair: setup repaired at [expr {[clock seconds] - $stage_start}] s"

# Repair hold at both corners. Scan shift paths are timed only with scan_en free, so the
# case analysis on it is lifted here and both the data and the scan inputs get hold repair.
unset_case_analysis [get_ports scan_en]

# Count the hold misses by kind: scan input from a chain neighbour, SRAM input, functional
set kinds [dict create scan 0 sram 0 functional 0]
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  set cell [get_cells -of_objects $pin]
  if {[get_property $pin name] eq "SI"} {
    dict incr kinds scan
  } elseif {[string match fakeram* [get_property [get_property $cell liberty_cell] name]]} {
    dict incr kinds sram
  } else {
    dict incr kinds functional
  }
}
file mkdir $build/reports
set report [open $build/reports/hold_kinds.txt w]
puts $report "Hold misses after the tree, before repair, by endpoint kind (both corners)"
dict for {kind count} $kinds {
  puts $report [format "%-12s %6d" $kind $count]
  puts "repair: $count hold misses at $kind endpoints"
}
close $report

repair_timing -hold -hold_margin $hold_margin -max_utilization 75
set_case_analysis 0 [get_ports scan_en]
report_slack
puts "repair: hold repaired at [expr {[clock seconds] - $stage_start}] s"

# Legalize the new cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
check_constraints
report_slack

save_stage
