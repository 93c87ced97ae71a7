# Global routing
source flow/common.tcl
load_stage
set ::clock_tree_built 1
load_timing {ss ff}

# Route signals on M2 to M7, M7 being the specification's top layer, and clocks on M4 to M7,
# near the M5 wire that the tree was built for. With clocks on M2 to M7 the routed clock leaves
# were slower than the tree's estimate and hold at FF missed by 107 ps instead of 73 ps.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Take the tree's non-default rules off its nets. With rules on 1,627 clock nets, two for each
# clock gate, the router, once congested, dropped the rule from one net at a time and ran its 30
# congestion iterations again after each, and had not finished after an hour.
set ruled 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ruled
  }
}
puts "route: non-default rules taken off $ruled nets"
pin_access
file mkdir $build/reports
# Route the 10% most critical nets first and weigh wire resistance, or the long nets of the
# linear layer detour through the crowded centre band (setup at SS -276 ps against -39 ps
# with both, on run 09's placement).
# On the spread placement this left 41 overflowed edges of one track each beside the south
# macro row (GRT-0116), which the detailed router can resolve, so routing goes on with them.
global_route -congestion_iterations 30 -congestion_report_file $build/reports/congestion.rpt \
  -critical_nets_percentage 10 -resistance_aware -allow_congestion -verbose
estimate_parasitics -global_routing
report_slack
puts "route: global routing done at [expr {[clock seconds] - $stage_start}] s"

# Repair slew and capacitance on the routed wires, then setup, rerouting what moved. The
# margins allow for the extracted wires: on run 12's route, nets of 5 fF and more had 1.39 times
# the placement estimate's capacitance, and about 120 pins outside the clock gates' enables
# ended over the 320 ps slew limit, by up to 0.65 ns.
# repair_design passes over nets under case analysis, so the scan controls are freed for it: in
# run 14 the scan enable's leaves to the clock gates' SE pins (up to 80 loads on one buffer over
# 132 um) were 95 of the 129 pins over the slew limit at SS at sign-off.
# With SLEW_RC_SCALE set, the repairs after the setup repair judge the wires scaled as extracted
# (see set_slew_view), to the margin that it gives, and the view is set back to the platform's
# for timing. On run 22's global route, a scale of 1.4 in resistance and 1.3 in capacitance put
# 1,340 nets of over 150 ps within 0.75 to 1.07 times their extracted slew (median 0.88). Used
# for the first repair too, ahead of the setup repair, on run 22's tree (trial M) it added 524
# buffers where the platform's view added 291, and the setup repair then ended 5.3 ps worse.
proc repair_electrical {{first 0}} {
  set scaled [expr {!$first && [slew_rc_scaled]}]
  set margin [expr {$scaled ? [lindex $::env(SLEW_RC_SCALE) 2] : 20}]
  if {$scaled} { set_slew_view 1 }
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -slew_margin $margin -cap_margin $margin
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  if {$scaled} { set_slew_view 0 }
}
# Pins over the slew limit on the rerouted wires, or with SLEW_RC_SCALE set, pins over the
# limit less the margin on the wires scaled as extracted
proc slew_violations {} {
  if {![slew_rc_scaled]} { return [sta::max_slew_violation_count] }
  set_slew_view 1
  set_max_transition [expr {320 * (1 - [lindex $::env(SLEW_RC_SCALE) 2] / 100.0)}] [current_design]
  set over [sta::max_slew_violation_count]
  set_max_transition 320 [current_design]
  set_slew_view 0
  return $over
}
repair_electrical 1
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/congestion_repair_design.rpt
estimate_parasitics -global_routing
# Cap the setup repair, which took over 15 minutes without a first report on 1,232 failing
# endpoints. Setup that misses by this much belongs to the clock tree and placement.
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_utilization 75 -max_iterations 500
report_slack
puts "route: setup repaired at [expr {[clock seconds] - $stage_start}] s"

# Slew and load again, over the setup repair's new buffers and moved cells, which the first pass
# did not see. In run 14, 30 of the 129 pins over the limit at sign-off were on logic nets (an
# AO21x1 with eight loads over 60 um, single-load buffers over 124 um).
repair_electrical

# Legalize and reroute. Hold is repaired after the tree and again on the extracted routed
# wires, not here: in run 10, 849 hold buffers placed at this stage took 273 ps of setup.
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/congestion_repair_timing.rpt
estimate_parasitics -global_routing

# With SLEW_RC_SCALE set, the slew repair in the scaled view has buffered and resized nets that
# the setup repair has seen, so setup is repaired once more, and rerouted
if {[slew_rc_scaled]} {
  report_slack
  repair_timing -setup -setup_margin 5 -repair_tns 100 -max_utilization 75 -max_iterations 500
  report_slack
  puts "route: setup repaired again after the scaled slew repair at [expr {[clock seconds] - $stage_start}] s"
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/congestion_repair_timing_2.rpt
  estimate_parasitics -global_routing
}

# Slew and load once more on the rerouted wires, until they show no pin over the limit. The
# repair judges its new and moved nets on estimates made before they are routed: on run 18's
# global route one branch of 73 um, from a fanout buffer to its far load, read 375 ps against
# the 320 ps limit after the last reroute, and 0.350 ns at SS at sign-off (run 19), where only a
# buffer on the wire could mend it. On that database one round inserted 2 buffers and left none.
for {set round 1} {1} {incr round} {
  set over [slew_violations]
  puts "route: $over pins over the slew limit on the rerouted wires, round $round"
  if {$over == 0} break
  if {$round > 3} {
    puts "route: slew repair stopped after three rounds with $over pins over the limit"
    break
  }
  repair_electrical
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/congestion_slew_$round.rpt
  estimate_parasitics -global_routing
}
check_placement -verbose
check_constraints
report_slack
puts "route: repaired at [expr {[clock seconds] - $stage_start}] s"

save_stage
