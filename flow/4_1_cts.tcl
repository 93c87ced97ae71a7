# Clock tree
source flow/common.tcl
load_stage
load_timing {ss ff}
set block [ord::get_db_block]

# Estimate clock wires on M5, which has a third of the platform's clock resistance
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Clone each clock gate by sink cluster and place every copy at its cluster. Gates whose
# registers spread across the die otherwise get a subtree of their own that arrives late.
set gate_span 30.0
set gate_sinks 32
proc sink_clusters {sinks} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [$sink getAvgXY] - x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / 1000.0}]
  set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
  if {$width + $height <= $::gate_span && [llength $sinks] <= $::gate_sinks} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis [lmap sink $sinks {list $sink {*}[lrange [$sink getAvgXY] 1 2]}]]
  set half [expr {[llength $sorted] / 2}]
  set lower [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 0}]
  set upper [lmap entry [lrange $sorted $half end] {lindex $entry 0}]
  return [concat [sink_clusters $lower] [sink_clusters $upper]]
}
set gates [lmap inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set inst
}]
file mkdir $build/reports
set gate_report [open $build/reports/clock_gates.txt w]
puts $gate_report [format "%-64s %6s %7s %14s %14s" gate sinks copies "span before" "span after"]
set copies 0
foreach gate $gates {
  set name [$gate getName]
  set output_net [[$gate findITerm GCLK] getNet]
  set sinks [lmap iterm [$output_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
  }]
  set clusters [sink_clusters $sinks]
  set spans {}
  foreach cluster [concat [list $sinks] $clusters] {
    set xs [lmap sink $cluster {lindex [$sink getAvgXY] 1}]
    set ys [lmap sink $cluster {lindex [$sink getAvgXY] 2}]
    lappend spans [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
  }
  set index 0
  foreach cluster $clusters {
    set xs [lmap sink $cluster {lindex [$sink getAvgXY] 1}]
    set ys [lmap sink $cluster {lindex [$sink getAvgXY] 2}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    if {$index == 0} {
      set driver $gate
    } else {
      set driver [odb::dbInst_create $block [$gate getMaster] "${name}\$clone$index"]
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$driver findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      set net [odb::dbNet_create $block "[$output_net getName]_clone$index"]
      $net setSigType CLOCK
      [$driver findITerm GCLK] connect $net
      foreach sink $cluster {
        $sink disconnect
        $sink connect $net
      }
      incr copies
    }
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    incr index
  }
  puts $gate_report [format "%-64s %6d %7d %14.1f %14.1f" [string map {\\ {}} $name] [llength $sinks] \
    [llength $clusters] [lindex $spans 0] [tcl::mathfunc::max {*}[lrange $spans 1 end]]]
}
close $gate_report
puts "cts: [llength $gates] clock gates, $copies copies placed at their sink clusters"
detailed_placement

# The registers that drive the gates' enables now reach every copy of their gate: clone those
# over the fanout limit by sink cluster, as the cloning stage does
source flow/clone.tcl
set scan_reserve 0
clone_registers 2
puts "cts: [dict size $families] enable registers cloned, $removed buffers and inverters of their old trees removed"
detailed_placement

# Buffer the enable nets, which now reach every copy of their gate. repair_design passes over
# nets under case analysis, so the scan controls are freed for it.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
estimate_parasitics -placement
report_slack
write_cloning_table $build/reports/cloning_cts.txt "Register cloning after clock-gate cloning"

# Take the clock pins of the SRAMs' clock gates off the clock net, so the tree builder puts no
# macro tree beside the registers'. Each gate drives its macro's clock pin alone.
set sram_clocks {}
foreach {label name master} $sram_instances {
  set macro_net [[[$block findInst $name] findITerm clk] getNet]
  set gate ""
  foreach iterm [$macro_net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || [llength [$macro_net getITerms]] != 2} {
    error "cts: the clock pin of $label is not driven by a clock gate of its own"
  }
  set iterm [$gate findITerm CLK]
  dict set sram_clocks $label [list $iterm [$iterm getNet]]
  $iterm disconnect

  # Drive the macro's 25 fF clock pin from the strongest gate. ICGx1 gives it about 185 ps of slew at TT.
  $gate swapMaster [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
}
puts "cts: [dict size $sram_clocks] SRAM clock gates set aside and sized up"

# Build the tree. The builder stops on its dummy load cell (CTS-0118), so no dummy loads are used.
clock_tree_synthesis -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

source flow/clock_balance.tcl

# Find the leaf nets of the ungated register tree of each clock: buffer-driven, with flops on them
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$driver eq "" || $flops == 0 || ![regexp {^BUF} [[$driver getMaster] getName]]} continue
  set root [tree_root $net]
  if {$root ne ""} { dict lappend leaves $root [list $net $driver] }
}

# Drive each SRAM clock gate from a buffer of its own on the net that feeds the nearest of
# those leaf buffers. On a leaf net the macro's pin load made it the latest sink of the tree,
# and on the feeding net it slowed every leaf below.
dict for {label entry} $sram_clocks {
  lassign $entry iterm root_net
  set root [lindex [lmap bterm [$root_net getBTerms] {$bterm getName}] 0]
  lassign [$iterm getAvgXY] - x y
  set best ""
  foreach leaf [expr {[dict exists $leaves $root] ? [dict get $leaves $root] : {}}] {
    lassign $leaf net driver
    lassign [$driver getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
  }
  if {$best eq ""} {
    error "cts: no register leaf net of '$root' for $label"
  }
  lassign $best distance net
  set net [[[lindex [lmap leaf [dict get $leaves $root] {
    if {[lindex $leaf 0] ne $net} continue
    lindex $leaf 1
  }] 0] findITerm A] getNet]
  $iterm connect $net

  # With SRAM_CLOCK_DIRECT=1 the gate takes the place of a leaf buffer. Behind a buffer of its
  # own it clocked the macro 36 ps after the median register after the tree and 43.5 ps once
  # extracted (run 21), which added 294 hold buffers at the macro inputs.
  if {[info exists ::env(SRAM_CLOCK_DIRECT)] && $::env(SRAM_CLOCK_DIRECT)} {
    puts [format "cts: %s clock gate on %s, leaf driver %.1f um away" $label [$net getName] [expr {$distance / 1000.0}]]
    continue
  }
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [$net getName] -load_pins [list "[[$iterm getInst] getName]/CLK"] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name "clock_sram_$label" \
    -net_name "clock_sram_net_$label"
  puts [format "cts: %s clock buffered from %s, leaf driver %.1f um away" $label [$net getName] [expr {$distance / 1000.0}]]
}

# Read the constraints again with the tree built, so port budgets count from the registers' mean arrival
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
estimate_parasitics -placement
report_slack

# Delay the clock gates whose registers clock early against the median arrival of the ungated
# registers of core_clk at SS, one buffer at each gate's clock input a round
set target [ungated_median core_clk]

# With CLOCK_GATE_TRIM=1, first take the root buffer out of the subtree of each gate whose
# registers clock late
if {[info exists ::env(CLOCK_GATE_TRIM)] && $::env(CLOCK_GATE_TRIM)} {
  set trimmed [trim_gate_roots $target 12.0]
  estimate_parasitics -placement
  puts "cts: $trimmed clock gates drive their first tree level without a root buffer"
  report_slack
}
for {set round 1} {$round <= 4} {incr round} {
  set early [plan_delays $target 12.0]
  apply_delays $early BUFx4_ASAP7_75t_L clock_delay
  estimate_parasitics -placement
  puts "cts: delay round $round, [llength $early] clock gates delayed by one buffer"
  if {![llength $early]} break
}
report_slack

# Legalize the tree buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_slack

save_stage
