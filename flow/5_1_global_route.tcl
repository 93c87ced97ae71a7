# Global routing
source flow/common.tcl
load_stage
set ::clock_tree_built 1
load_timing {ss ff}

# Route signals and clocks on M2 to M7, M7 being the specification's top layer. Clocks may use
# M2 and M3 too, so that the SRAM clock pins, M4 shapes between data pins on every track, can
# also be reached from below.
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
pin_access
file mkdir $build/reports
global_route -congestion_iterations 30 -congestion_report_file $build/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_slack
puts "route: global routing done at [expr {[clock seconds] - $stage_start}] s"

# Repair slew and capacitance on the routed wires, then setup and hold, rerouting what moved
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_utilization 75
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -max_utilization 75
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair_timing.rpt
estimate_parasitics -global_routing
check_placement -verbose
check_constraints
report_slack
puts "route: repaired at [expr {[clock seconds] - $stage_start}] s"

save_stage
