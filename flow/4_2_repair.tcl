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
