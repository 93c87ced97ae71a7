# Repair and detailed placement
source flow/common.tcl
load_stage
load_timing ss
set block [ord::get_db_block]

# Buffer every port. buffer_ports passes over inputs under case analysis, so the scan
# controls get theirs by name.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
foreach port {scan_en test_mode} {
  set net [[$block findBTerm $port] getNet]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] -buffer_name ${port}_buffer
}

# Repair slew, capacitance and fanout. repair_design passes over nets under case analysis,
# so the scan controls are freed for it, or scan_en drives every flop from one buffer.
estimate_parasitics -placement
report_slack
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_slack

# Legalize, so that timing repair sees the real wires
detailed_placement
estimate_parasitics -placement
report_slack
puts "place: design repaired and legalized at [expr {[clock seconds] - $stage_start}] s"

# Repair setup with margin for the clock tree and routing
repair_timing -setup -setup_margin 20 -repair_tns 100 -max_utilization 70
report_slack
puts "place: setup repaired at [expr {[clock seconds] - $stage_start}] s"

# Recover leakage in the input cones of the lane registers. Cells with slack to spare go from
# LVT to RVT and from SLVT to LVT, and RVT cells to the next smaller drive, two in five at random
# in each round so that the cells of one path are not all taken at once, and a swap that leaves
# its cell under 50 ps is undone. Downsizing slows the short stages that RVT alone left over
# 100 ps faster than the slowest stage of their lane.
# A swap drops the wire parasitics of the cell's nets, so they are estimated again after each
# batch. Synthesis leaves the lane logic without its unit's name, so the cones are traced.
# The fast stages give up slack, so the stages' worst slacks close up.
set recovery_margin 50
proc cell_slack {pin} {
  set slack [get_property $pin slack_max]
  expr {$slack eq "INF" ? 1e9 : $slack}
}
set db [ord::get_db]
set lane_cells {}
set seen {}
set nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  if {![regexp {^gen_lane\[[0-9]+\]\.u_lane\.} [string map {\\ {}} [$inst getName]]]} continue
  set data [$inst findITerm D]
  if {$data ne "NULL" && [$data getNet] ne "NULL"} { lappend nets [$data getNet] }
}
while {[llength $nets]} {
  set net [lindex $nets end]
  set nets [lreplace $nets end end]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [dict exists $seen $inst]} continue
    dict set seen $inst 1
    if {![$inst isDoNotTouch]} {
      lappend lane_cells [list $inst [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]]
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend nets [$input getNet] }
    }
  }
}
puts "place: [llength $lane_cells] lane cells for power recovery"
set slower {_SL _L _L _R}
set smaller {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(.*)x([0-9]+)(f?_ASAP7_75t_R)$} [$master getName] -> family size suffix]} {
      dict lappend smaller $family$suffix [list $size $master]
    }
  }
}
proc smaller_master {name} {
  if {![regexp {^(.*)x([0-9]+)(f?_ASAP7_75t_R)$} $name -> family size suffix]} { return NULL }
  set best NULL
  set best_size 0
  foreach entry [dict get $::smaller $family$suffix] {
    lassign $entry other master
    if {$other < $size && $other > $best_size} {
      set best $master
      set best_size $other
    }
  }
  return $best
}
set undone_cells {}
expr {srand(1)}
for {set round 1} {$round <= 12} {incr round} {
  set swapped {}
  foreach cell $lane_cells {
    lassign $cell inst pin
    set name [[$inst getMaster] getName]
    if {[dict exists $undone_cells $inst] || [cell_slack $pin] < $recovery_margin + 30} continue
    if {[regexp {^(.*_ASAP7_75t)(_SL|_L)$} $name -> base flavor]} {
      set target [$db findMaster $base[dict get $slower $flavor]]
    } else {
      set target [smaller_master $name]
    }
    if {$target ne "NULL" && rand() < 0.4} { lappend swapped [list $inst $pin [$inst getMaster] $target] }
  }
  foreach swap $swapped {
    [lindex $swap 0] swapMaster [lindex $swap 3]
  }
  estimate_parasitics -placement
  set undo {}
  foreach swap $swapped {
    if {[cell_slack [lindex $swap 1]] < $recovery_margin} { lappend undo $swap }
  }
  foreach swap $undo {
    [lindex $swap 0] swapMaster [lindex $swap 2]
    dict set undone_cells [lindex $swap 0] 1
  }
  estimate_parasitics -placement
  set undone [llength $undo]
  puts "place: recovery round $round, [llength $swapped] cells swapped to a slower Vt, $undone undone"
  if {[llength $swapped] == $undone} break
}
report_slack
puts "place: lane power recovered at [expr {[clock seconds] - $stage_start}] s"

# Legalize the repaired cells
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
check_constraints
report_slack

# Report cell counts and utilization
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    if {![string match TAPCELL* [$master getName]]} { incr cells }
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "place: %d cells without taps, %.0f um2 with taps, utilization %.1f%%" $cells $cell_area \
  [expr {100 * ($cell_area + $macro_area) / $core_area}]]

save_stage
