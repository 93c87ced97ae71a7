# Routed timing ECO
source flow/common.tcl
load_stage
set ::clock_tree_built 1
load_timing {ss ff}
set block [ord::get_db_block]

# Extract the routed wires and read them at each corner
proc extract {name} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::build/$name.spef
  foreach corner $::corners {
    read_spef -corner $corner $::build/$name.spef
  }
}
define_process_corner -ext_model_index 0 rc
extract 6_1_eco_before
report_slack

# Stop here when setup and hold are met at both corners
set worst_setup [tcl::mathfunc::min {*}[lmap corner $corners {sta::worst_slack -max -corner $corner}]]
set worst_hold [tcl::mathfunc::min {*}[lmap corner $corners {sta::worst_slack -min -corner $corner}]]
if {$worst_setup >= 0 && $worst_hold >= 0} {
  puts "eco: timing met, no change"
  save_stage
  exit
}

# Stop here too when detailed routing left violations. The ECO's own routing pass would then
# route those regions again, which costs a whole pass, so the misses go to sign-off as they are.
set report_path $build/reports/5_2_route_drc.rpt
set violations [expr {[file exists $report_path] ? [regexp -all -line {^violation type} [read [open $report_path]]] : 0}]
if {$violations > 0} {
  puts "eco: $violations routing violations left, no change"
  save_stage
  exit
}

# Note each cell's master and place, to find the nets that the repair touches
set cells {}
foreach inst [$block getInsts] {
  dict set cells $inst [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Repair slew and load, then setup where few endpoints fail, since a wider miss belongs to the
# stages before routing. Then repair hold with scan_en free for the shift paths, and legalize.
set failing 0
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
  set slack [get_property $pin slack_max]
  if {$slack ne "INF" && $slack < 0} { incr failing }
}
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
repair_design
# Hold fixes may cost setup only where setup is already left to the earlier stages.
set hold_options {}
if {$failing <= 200} {
  repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization 80
} else {
  puts "eco: $failing setup endpoints fail, setup left to the stages before routing"
  set hold_options -allow_setup_violations
}
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 5 -max_utilization 80 {*}$hold_options
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose

# Drop the detailed wires of every net on a new, resized or moved cell, then route them again
set touched {}
set added 0
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $cells $inst] && [dict get $cells $inst] eq $now} continue
  if {![dict exists $cells $inst]} { incr added }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched $net 1 }
  }
}
foreach net [dict keys $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: $added cells added, [dict size $touched] nets to route again"
global_route -end_incremental -allow_congestion
if {[dict size $touched] == 0} {
  save_stage
  exit
}
detailed_route -output_drc $build/reports/6_1_eco_drc.rpt -verbose 1
extract 6_1_eco_after
report_slack

save_stage
