# Timing repair after the tree
source flow/common.tcl
load_stage
set block [ord::get_db_block]

# Reorder each scan chain so that flops on one clock leaf follow each other. The chains were
# stitched by location before the tree, and a neighbour on another leaf is a hold miss.
proc scan_source {iterm} {
  # Follow a net back through buffers to the flop or port that drives it
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [list port $bterm] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return {} }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} { return [list flop $inst] }
    if {![regexp {^BUF} [[$inst getMaster] getName]]} { return {} }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}
set successor {}
set heads {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set source [scan_source [$inst findITerm SI]]
  if {[lindex $source 0] eq "flop"} {
    dict set successor [lindex $source 1] $inst
  } elseif {[lindex $source 0] eq "port"} {
    dict set heads [[lindex $source 1] getName] $inst
  } else {
    error "scan: no scan source for [$inst getName]"
  }
}
# Of a net and the nets that its buffers drive, the one whose driver lies nearest to a flop.
# A scan input hung on the root of a buffered output net loads a functional path with its wire.
# Nets with ports and the given nets, such as those toward a scan output, are passed over.
proc nearest_tree_net {net inst excluded} {
  if {[llength [$net getBTerms]]} {
    return $net
  }
  lassign [$inst getLocation] x y
  set best $net
  set best_distance -1
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending candidate]
    foreach iterm [$candidate getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $candidate
          set best_distance $distance
        }
      } elseif {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL" && ![dict exists $excluded $output] && ![llength [$output getBTerms]]} {
          lappend pending $output
        }
      }
    }
  }
  return $best
}
proc leaf_of {inst} {
  [[$inst findITerm CLK] getNet] getName
}
set moved 0
set leaf_changes_before 0
set leaf_changes_after 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set inst [dict get $heads "scan_in\[$chain\]"]
  set flops {}
  while {1} {
    lappend flops $inst
    if {![dict exists $successor $inst]} break
    set inst [dict get $successor $inst]
  }
  # Synchronizer stages stay together and in order
  set units {}
  foreach inst $flops {
    if {[regexp {^(u_config\..*sync[^.]*)\.} [$inst getName] -> group] && [llength $units] &&
        [regexp "^[string map {. \\. [ \\[ ] \\]} $group]\\." [[lindex $units end end] getName]]} {
      lset units end [concat [lindex $units end] [list $inst]]
    } else {
      lappend units [list $inst]
    }
  }
  set first {}
  set index 0
  set keyed {}
  foreach unit $units {
    set leaf [leaf_of [lindex $unit 0]]
    if {![dict exists $first $leaf]} { dict set first $leaf $index }
    lappend keyed [list [dict get $first $leaf] $index $unit]
    incr index
  }
  set ordered [concat {*}[lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]]
  for {set i 1} {$i < [llength $flops]} {incr i} {
    if {[leaf_of [lindex $flops $i]] ne [leaf_of [lindex $flops [expr {$i - 1}]]]} { incr leaf_changes_before }
    if {[leaf_of [lindex $ordered $i]] ne [leaf_of [lindex $ordered [expr {$i - 1}]]]} { incr leaf_changes_after }
  }
  if {$ordered eq $flops} continue

  # Find what the old tail drives toward scan_out, then rewire
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set tail_net [[[lindex $flops end] findITerm QN] getNet]
  set new_tail_net [[[lindex $ordered end] findITerm QN] getNet]
  set head_net [[[lindex $flops 0] findITerm SI] getNet]
  set tail_load port
  set net [$out_port getNet]
  set tail_path {}
  while {$net ne $tail_net} {
    dict set tail_path $net 1
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      error "scan: chain $chain tail does not reach its port through buffers"
    }
    set tail_load [$driver findITerm A]
    set net [$tail_load getNet]
  }
  set old_nets {}
  foreach inst $ordered {
    set si [$inst findITerm SI]
    lappend old_nets [$si getNet]
    $si disconnect
  }
  set previous $head_net
  foreach inst $ordered {
    [$inst findITerm SI] connect [nearest_tree_net $previous $inst $tail_path]
    set previous [[$inst findITerm QN] getNet]
  }
  if {$tail_load eq "port"} {
    $out_port disconnect
    $out_port connect $previous
  } else {
    $tail_load disconnect
    $tail_load connect $previous
  }
  # Remove buffers left driving nothing
  foreach net [lsort -unique $old_nets] {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
      set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]]
      if {$loads > 0} break
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
      }
      if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} break
      set input [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      set net $input
    }
  }
  incr moved
}
puts "scan: $moved chains reordered, clock leaf changes between neighbours $leaf_changes_before before, $leaf_changes_after after"

set ::clock_tree_built 1
load_timing {ss ff}
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_slack

# One tie cell for each load, beside it. repair_design passes over constant nets, and run 14's
# only tie cell drove 16 flip-flop inputs over 361 um, up to 0.76 ns of slew at SS. The tie
# repair places its cells with the detailed placer, which must have run in the session: without
# that it stopped on a division by zero (SIGFPE in the placer's legal-position search).
detailed_placement
set ties {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TIEHI* $master]} { dict set ties $master/H 1 }
  if {[string match TIELO* $master]} { dict set ties $master/L 1 }
}
foreach port [dict keys $ties] { repair_tie_fanout -separation 0.5 -max_fanout 1 $port }
puts "repair: tie cells split for [dict size $ties] tie outputs"
estimate_parasitics -placement

# Repair setup at both corners, with margin for routing
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization 75
report_slack
puts "repair: setup repaired at [expr {[clock seconds] - $stage_start}] s"

# With DELAY_BUFFER_PICK=1, the tree builder's delay buffers ahead of the flops that launch the
# paths still under 0 come out where setup gains and hold is no worse (flow/clock_patch.tcl),
# before hold repair and routing. On run 24's route three of them (76 ps at SS) clocked the gate
# clone of u_linear_layer.partial_held[1], which launched every failing path, and taking them out
# on the routed database (trial run 25) could not be routed clean.
if {[info exists ::env(DELAY_BUFFER_PICK)] && $::env(DELAY_BUFFER_PICK)} {
  source flow/clock_patch.tcl
  set removed {}
  foreach inst [pick_delay_buffers $hold_margin] {
    lappend removed [$inst getName]
    bypass_buffer $inst
  }
  estimate_parasitics -placement
  puts "repair: [llength $removed] delay buffers taken out of the clock tree: [join $removed {, }]"
  report_slack
}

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
