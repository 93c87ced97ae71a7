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
set swap_list $build/reports/6_1_vt_swaps.txt
if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "vt_swaps"} {
  extract 6_1_eco_before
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

# Extract and pick the threshold-voltage swaps in their own session, then read its parasitics
file delete $swap_list
set ::env(ECO_STEP) vt_swaps
if {[catch {exec openroad -no_init -no_splash -exit -threads $::env(THREADS) $::env(PROJECT_ROOT)/flow/6_1_eco.tcl \
  << "" 2>@1} log]} { puts $log; error "eco: the Vt swap session failed" }
unset ::env(ECO_STEP)
if {![file exists $swap_list]} { puts $log; error "eco: the Vt swap session wrote no list" }
read_extracted 6_1_eco_before
report_slack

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
set swapped 0
set list_file [open $swap_list]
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

# The rest needs new and resized cells and a routing pass. The router's ECO pass does not work
# here yet: with the guides of every untouched net cleared, its first pass counted 1.8 million
# violations after a setup repair in run 12 (151 nets to route, and the 444 nets whose wires the
# resizer's swaps had dropped), against 491 after a slew and hold repair alone, and it took over
# 40 GB. So it runs only with ECO_REROUTE=1, and
# the misses that the swaps leave go to sign-off. In that branch, repair_design after the swaps
# also stopped with RSZ-0074 (no tree from the global routes for a net), and ran only ahead of them.
if {!([info exists ::env(ECO_REROUTE)] && $::env(ECO_REROUTE))} {
  puts "eco: no rerouting ECO; [electrical_violations] slew and load violations left"
  save_stage
  exit
}
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
set cells {}
foreach inst [$block getInsts] {
  dict set cells $inst [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
repair_design

# Then what the swaps left: setup with new and resized cells and a margin for the reroute, then
# hold with scan_en free for the shift paths. Only the new and resized cells move in
# legalization, and the nets on them are routed again and extracted again.
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization 80
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 5 -max_utilization 80
set_case_analysis 0 [get_ports scan_en]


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

# Drop the detailed wires of every net on a new, resized or moved cell. A Vt swap keeps the
# outline and pins, so its nets keep their wires: counted as touched, the flip-flops' clock and
# scan enable nets went too, and the router counted 1.8 million violations in its first pass.
set touched {}
set added 0
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $cells $inst]} {
    lassign [dict get $cells $inst] was_master was_location was_orient
    if {[footprint $was_master] eq [footprint [lindex $now 0]] && $was_location eq [lindex $now 1] \
      && $was_orient eq [lindex $now 2]} continue
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched $net 1 }
  }
}
foreach net [dict keys $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set largest 0
foreach net [dict keys $touched] { set largest [expr {max($largest, [llength [$net getITerms]])}] }
puts "eco: $added cells added, [dict size $touched] nets to route again, the largest with $largest pins"
global_route -end_incremental -allow_congestion

# The detailed router routes every net that has guides, over its existing wires, so the guides
# of the nets that keep their wires are cleared. With them left, it rerouted the whole die
# and counted 2.9 million violations in its first pass.
set cleared 0
foreach net [$block getNets] {
  if {[dict exists $touched $net] || [$net isSpecial] || [$net getWire] eq "NULL"} continue
  $net clearGuides
  incr cleared
}
puts "eco: guides cleared on $cleared nets that keep their wires"

# The router's memory grows with its threads: 42 GB at eight on this die, so it runs on six.
set_thread_count $eco_route_threads
detailed_route -output_drc $build/reports/6_1_eco_drc.rpt -verbose 1
set_thread_count $::env(THREADS)
set report [open $build/reports/6_1_eco_drc.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
puts "eco: $violations routing violations left"
save_stage
extract 6_1_eco_after
report_slack
