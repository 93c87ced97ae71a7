# Clock tree
source flow/common.tcl
load_stage
load_timing {ss ff}
set block [ord::get_db_block]

# Estimate clock wires on M5, which has a third of the platform's clock resistance
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Take the SRAM clock pins off the clock net, so the tree builder puts no macro tree beside the registers'
set sram_clocks {}
foreach {label name master} $sram_instances {
  set iterm [[$block findInst $name] findITerm clk]
  dict set sram_clocks $label [list $iterm [$iterm getNet]]
  $iterm disconnect
}
puts "cts: [dict size $sram_clocks] SRAM clock pins set aside"

# Build the tree. The builder stops on its dummy load cell (CTS-0118), so no dummy loads are used.
clock_tree_synthesis -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# Find the port at the root of a clock net, through tree buffers only
proc tree_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Ungated tree nets of each clock: the driving buffer, whether it reaches registers, and its place
proc tree_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set flops 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        incr flops
      }
    }
    if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
    set root [tree_root $net]
    if {$root ne ""} { dict lappend nets $root [list $net $driver $flops] }
  }
  return $nets
}

# Hang each SRAM clock pin on the nearest leaf net of the ungated register tree of its clock
set nets [tree_nets]
dict for {label entry} $sram_clocks {
  lassign $entry iterm root_net
  set root [lindex [lmap bterm [$root_net getBTerms] {$bterm getName}] 0]
  lassign [$iterm getAvgXY] - x y
  set best ""
  foreach leaf [expr {[dict exists $nets $root] ? [dict get $nets $root] : {}}] {
    lassign $leaf net driver flops
    if {$flops == 0} continue
    lassign [[$driver getInst] getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
  }
  if {$best eq ""} {
    error "cts: no register leaf net of '$root' for $label"
  }
  lassign $best distance net
  $iterm connect $net
  puts [format "cts: %s clock on %s, driver %.1f um away" $label [$net getName] [expr {$distance / 1000.0}]]
}

# Read the constraints again with the tree built, so port budgets count from the registers' mean arrival
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
estimate_parasitics -placement
report_slack

# Mean late arrival at the register clock pins on a net, through buffers
proc sink_arrival {net} {
  set total 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^BUF} $master]} {
      lassign [sink_arrival [[$inst findITerm Y] getNet]] sum number
      set total [expr {$total + $sum}]
      incr count $number
    } elseif {[string match SDFH* $master]} {
      set total [expr {$total + [get_property [sta::find_pin "[$inst getName]/CLK"] arrival_max_rise]}]
      incr count
    }
  }
  list $total $count
}
proc iterm_pin {iterm} {
  sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Balance the clock gates against the ungated registers of their clock. Each gate's clock pin
# moves to the ungated tree net within 40 um whose arrival best matches what the gate's
# registers need.
set reach [ord::microns_to_dbu 40]
set nets [tree_nets]
set moved 0
dict for {root entries} $nets {
  set target_sum 0.0
  set target_count 0
  set taps {}
  foreach entry $entries {
    lassign $entry net driver flops
    lassign [[$driver getInst] getLocation] bx by
    lappend taps [list $net [get_property [iterm_pin $driver] arrival_max_rise] $bx $by]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        set target_sum [expr {$target_sum + [get_property [iterm_pin $iterm] arrival_max_rise]}]
        incr target_count
      }
    }
  }
  if {$target_count == 0} continue
  set target [expr {$target_sum / $target_count}]
  foreach entry $entries {
    lassign $entry net
    foreach iterm [$net getITerms] {
      set gate [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match ICG* [[$gate getMaster] getName]]} continue
      lassign [sink_arrival [[$gate findITerm GCLK] getNet]] sum count
      if {$count == 0} continue
      set offset [expr {$sum / $count - [get_property [iterm_pin $iterm] arrival_max_rise]}]
      set wanted [expr {$target - $offset}]
      lassign [$gate getLocation] gx gy
      set best [list [expr {abs([get_property [iterm_pin $iterm] arrival_max_rise] - $wanted)}] $net]
      foreach tap $taps {
        lassign $tap tap_net arrival bx by
        if {abs($bx - $gx) + abs($by - $gy) > $reach} continue
        set error [expr {abs($arrival - $wanted)}]
        if {$error < [lindex $best 0] - 10} { set best [list $error $tap_net] }
      }
      if {[lindex $best 1] ne $net} {
        $iterm disconnect
        $iterm connect [lindex $best 1]
        incr moved
      }
    }
  }
  puts [format "cts: %s registers' mean arrival %.1f ps" $root $target]
}
puts "cts: $moved clock gates moved"

# Remove tree buffers left without loads
set removed 1
set total 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
    set loads 0
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads == 0 && [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      incr total
    }
  }
}
puts "cts: $total unloaded tree buffers removed"

# Legalize the tree buffers
estimate_parasitics -placement
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_slack

save_stage
