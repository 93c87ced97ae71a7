# Routed timing ECO
source flow/common.tcl
load_stage
set ::clock_tree_built 1
load_timing {ss ff}
set block [ord::get_db_block]
set eco_route_threads 6

# Extract the routed wires and read them at each corner. Extraction drops the router's patches
# (the metal it adds at via stacks for minimum area and enclosure: 177,738 on run 12's route, none
# left in its ECO database, which then gave 26,685 V1.M2.EN.2 markers and 33,692 minimum-area
# misses at sign-off), so only the child session below extracts, and this one never saves a
# database that went through extraction.
proc extract {name} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::build/$name.spef
  read_extracted $name
}
proc read_extracted {name} {
  foreach corner $::corners {
    read_spef -corner $corner $::build/$name.spef
  }
}
define_process_corner -ext_model_index 0 rc

# Threshold-voltage swaps for setup come first. The flavours of a cell share its outline and
# pins, so a swap leaves the routed wires as they are. The resizer picks the swaps in a session
# of its own (this script with ECO_STEP=vt_swaps), because its swaps dropped the detailed wires
# of the swapped cells' nets (444 nets opened in run 12); they are then made here by
# swapMaster, which keeps the wires.
proc footprint {name} {
  regsub {_ASAP7_75t_(L|SL|R)$} $name {} base
  return $base
}
set swap_list $build/reports/[expr {[info exists ::env(ECO_SWAPS)] ? $::env(ECO_SWAPS) : "6_1_vt_swaps"}].txt
if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "vt_swaps"} {
  extract [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : "6_1_eco_before"}]
  report_slack
  # The resizer's callbacks need the global router's state
  set_routing_layers -signal M2-M7 -clock M4-M7
  global_route -start_incremental
  set masters {}
  foreach inst [$block getInsts] { dict set masters $inst [$inst getMaster] }
  repair_timing -setup -sequence vt_swap -setup_margin 5 -skip_pin_swap -skip_gate_cloning \
    -skip_buffering -skip_buffer_removal -skip_last_gasp -repair_tns 100
  set out [open $swap_list w]
  foreach inst [$block getInsts] {
    if {![dict exists $masters $inst]} continue
    set was [[dict get $masters $inst] getName]
    set now [[$inst getMaster] getName]
    if {$was ne $now && [footprint $was] eq [footprint $now]} { puts $out "[$inst getName] $was $now" }
  }
  close $out
  puts "eco: Vt swaps written to $swap_list"
  exit
}

# Extract the database that the session reads (INPUT_DB) and pick the threshold-voltage swaps in
# a session of its own, then read its parasitics here
proc pick_vt_swaps {spef swaps} {
  set ::env(ECO_STEP) vt_swaps
  set ::env(ECO_SPEF) $spef
  set ::env(ECO_SWAPS) $swaps
  set list_path $::build/reports/$swaps.txt
  file delete $list_path
  set failed [catch {exec openroad -no_init -no_splash -exit -threads $::env(THREADS) $::env(PROJECT_ROOT)/flow/6_1_eco.tcl \
    << "" 2>@1} log]
  unset ::env(ECO_STEP) ::env(ECO_SPEF) ::env(ECO_SWAPS)
  if {$failed} { puts $log; error "eco: the Vt swap session failed" }
  if {![file exists $list_path]} { puts $log; error "eco: the Vt swap session wrote no list" }
  read_extracted $spef
  report_slack
  return $list_path
}
set swap_list [pick_vt_swaps 6_1_eco_before 6_1_vt_swaps]

# Worst setup and hold slack over the loaded corners
proc timing_met {} {
  set setup [tcl::mathfunc::min {*}[lmap corner $::corners {sta::worst_slack -max -corner $corner}]]
  set hold [tcl::mathfunc::min {*}[lmap corner $::corners {sta::worst_slack -min -corner $corner}]]
  expr {$setup >= 0 && $hold >= 0}
}

# Count the slew and load violations at the loaded corners
proc electrical_violations {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}

# Stop here when setup and hold are met at both corners with no slew or load violation
if {[timing_met] && [electrical_violations] == 0} {
  puts "eco: timing met, no change"
  save_stage
  exit
}

# Stop here too when detailed routing did not converge: the ECO's own routing pass would then
# route the whole die again. A few violations left by a converged route go into the ECO's pass.
set report_path $build/reports/5_2_route_drc.rpt
set violations [expr {[file exists $report_path] ? [regexp -all -line {^violation type} [read [open $report_path]]] : 0}]
if {$violations > 1000} {
  puts "eco: $violations routing violations left, no change"
  save_stage
  exit
}

# Threshold-voltage swaps, picked in their own session and made here
proc make_vt_swaps {list_path} {
  set block [ord::get_db_block]
  set swapped 0
  set list_file [open $list_path]
  foreach line [split [read $list_file] \n] {
    if {$line eq ""} continue
    lassign [split $line " "] name was now
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $was} { error "eco: cannot swap $line" }
    $inst swapMaster [[ord::get_db] findMaster $now]
    incr swapped
  }
  close $list_file
  set open_nets 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr open_nets }
  }
  if {$open_nets > 0} { error "eco: $open_nets nets lost their wires" }
  puts "eco: $swapped cells swapped to a faster Vt, every routed net keeps its wires"
  report_slack
}
make_vt_swaps $swap_list

# The rest needs new and resized cells and a new detailed route: slew and load, setup, then hold.
# It runs only with ECO_REROUTE=1. On run 14's route it took the pins over the slew limit at SS
# from 129 to 17 and kept hold, but the new route cost the setup that the repairs had gained:
# -32.6 ps at sign-off against the swaps' -23.5 ps (run 17). Without it the stage stops here and
# leaves what the swaps left to sign-off.
if {!([info exists ::env(ECO_REROUTE)] && $::env(ECO_REROUTE))} {
  puts "eco: no rerouting ECO; [electrical_violations] slew and load violations left"
  save_stage
  exit
}
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
# Each cell's master, place and the nets on its pins, to find what the repairs change
proc pin_nets {inst} {
  lmap iterm [$inst getITerms] {
    set net [$iterm getNet]
    expr {$net eq "NULL" || [$net isSpecial] ? "" : [$net getName]}
  }
}
set cells {}
foreach inst [$block getInsts] {
  dict set cells $inst [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [pin_nets $inst]]
}

# Tie nets are split after the tree, in the repair stage, one tie cell a load.

# Slew and load. The nets under case analysis are freed for it, since repair_design passes over
# them: in run 14 the scan enable's leaves to the clock gates' SE pins (up to 80 loads on one
# buffer over 132 um) were 95 of the 129 pins over the slew limit at SS. New nets have no
# parasitics until they are routed and extracted, so the margins allow for their wires.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en test_mode}]
puts "eco: [electrical_violations] slew and load violations left after repair_design"

# Then setup with new and resized cells and a margin for the reroute, then hold with scan_en
# free for the shift paths.
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization 80
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 5 -max_utilization 80
set_case_analysis 0 [get_ports scan_en]
report_slack

# Hold the cells that did not change while the new and resized ones are legalized
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $cells $inst] || [$inst getPlacementStatus] ne "PLACED"} continue
  set was [dict get $cells $inst]
  if {[footprint [lindex $was 0]] eq [footprint [[$inst getMaster] getName]] && [lindex $was 1] eq [$inst getLocation]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Drop the detailed wires of every net on a new, resized or moved cell, and of every net that a
# cell's pin joined or left (buffers removed, loads moved to a copy or a new buffer, pins
# swapped), since the old wires would still reach pins that left the net. A Vt swap keeps the
# outline and pins, so its nets keep their wires: counted as touched, the flip-flops' clock and
# scan enable nets went too, and the router counted 1.8 million violations in its first pass.
set touched {}
set changed {}
set added 0
set rewired 0
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [pin_nets $inst]]
  set new_nets [lindex $now 3]
  set names $new_nets
  if {[dict exists $cells $inst]} {
    lassign [dict get $cells $inst] was_master was_location was_orient old_nets
    if {[footprint $was_master] eq [footprint [lindex $now 0]] && $was_location eq [lindex $now 1] \
      && $was_orient eq [lindex $now 2]} {
      # Same outline and place: only the nets whose pin changed
      if {$old_nets eq $new_nets} continue
      incr rewired
      set names {}
      foreach old_name $old_nets new_name $new_nets {
        if {$old_name ne $new_name} { lappend names $old_name $new_name }
      }
    } else {
      lappend changed $inst
      lappend names {*}$old_nets
    }
  } else {
    incr added
    lappend changed $inst
  }
  foreach name $names {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net ne "NULL"} { dict set touched $net 1 }
  }
}

set largest 0
foreach net [dict keys $touched] { set largest [expr {max($largest, [llength [$net getITerms]])}] }
puts "eco: $added cells added, [llength $changed] new, resized or moved, $rewired rewired;\
  [dict size $touched] nets on them (the largest with $largest pins)"
global_route -end_incremental -allow_congestion

# Route the die again from the global routes: every signal and clock net loses its detailed
# wires and keeps its guides, the touched ones from the incremental global route above. Routing
# only the touched nets did not converge: with the other nets' wires kept and their guides
# cleared, the router cannot move them, and on run 14's route two such passes left 35 and 36
# violations on the same net pairs, 28 of them in the band between the macro rows (runs 15 and
# 16). The full route of run 14 converged to none in seven iterations.
set destroyed 0
set unguided 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
    if {$unguided < 5} { puts "eco: [$net getName] has no global route" }
    incr unguided
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
if {$unguided > 0} { error "eco: $unguided nets have no global route" }
puts "eco: detailed wires taken off $destroyed nets, every net keeps its global route"
set_thread_count $eco_route_threads
detailed_route -output_drc $build/reports/6_1_eco_drc.rpt -drc_report_iter_step 5 -verbose 1
set_thread_count $::env(THREADS)
check_antennas -report_file $build/reports/6_1_eco_antennas.txt
set violations 0
if {[file exists $build/reports/6_1_eco_drc.rpt]} {
  set report [open $build/reports/6_1_eco_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $report]]
  close $report
}
puts "eco: $violations routing violations left"
save_stage

# Extract the new route, and swap Vt again where setup misses on its wires
set ::env(INPUT_DB) $build/$::env(STAGE).odb
set swap_list [pick_vt_swaps 6_1_eco_after 6_1_vt_swaps_after]
puts "eco: [electrical_violations] slew and load violations left on the rerouted wires"
if {![timing_met]} {
  make_vt_swaps $swap_list
  save_stage
}
