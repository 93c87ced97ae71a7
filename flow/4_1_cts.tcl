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

# Hang each SRAM clock pin on the nearest of those leaf nets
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
  $iterm connect $net
  puts [format "cts: %s clock on %s, driver %.1f um away" $label [$net getName] [expr {$distance / 1000.0}]]
}

# Read the constraints again with the tree built, so port budgets count from the registers' mean arrival
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
estimate_parasitics -placement
report_slack

# Legalize the tree buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_slack

save_stage
