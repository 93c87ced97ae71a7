# Clock gate balancing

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

# Late clock arrival at a pin
proc clock_arrival {iterm} {
  get_property [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise
}

# Register and SRAM clock pins below a gate, through tree buffers
proc gate_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend sinks {*}[gate_sinks [[$inst findITerm Y] getNet]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Mean arrival at a gate's sinks less the target, or "" for a gate without sinks
proc gate_lateness {gate target} {
  set sinks [gate_sinks [[$gate findITerm GCLK] getNet]]
  if {![llength $sinks]} { return "" }
  set arrivals [lmap sink $sinks {clock_arrival $sink}]
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $target}
}

proc clock_gates {} {
  lmap inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set inst
  }
}

# Median arrival of the ungated registers of a clock
proc ungated_median {clock} {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm CLK]
    if {[$iterm getNet] eq "NULL" || [tree_root [$iterm getNet]] ne $clock} continue
    lappend arrivals [clock_arrival $iterm]
  }
  set arrivals [lsort -real $arrivals]
  puts [format "clock balance: median ungated %s arrival %.1f ps over %d registers" $clock \
    [lindex $arrivals [expr {[llength $arrivals] / 2}]] [llength $arrivals]]
  lindex $arrivals [expr {[llength $arrivals] / 2}]
}

# Tree nets of a clock with a buffer driver and no gate above them
proc ungated_tree_nets {clock} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [tree_root $net] ne $clock} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        lappend nets [list $net [$iterm getInst] [clock_arrival $iterm]]
      }
    }
  }
  return $nets
}

# Nets above a gate's clock pin, up to the given number of tree buffers
proc ancestor_nets {iterm levels} {
  set nets {}
  set net [$iterm getNet]
  for {set level 0} {$level < $levels} {incr level} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
    lappend nets $net
  }
  return $nets
}

# Plan to move each gate whose sinks clock more than step ps late onto the tree net, among those
# within the radius and the three above it, whose arrival best matches what the gate needs.
# Returns pairs of clock pin and net. Plans are made before any change, since the timer's
# parasitics must not be read while global routing is incremental.
proc plan_advances {target step radius} {
  set candidates [ungated_tree_nets core_clk]
  set moves {}
  foreach gate [clock_gates] {
    set late [gate_lateness $gate $target]
    if {$late eq "" || $late <= $step} continue
    set clock_pin [$gate findITerm CLK]
    set wanted [expr {[clock_arrival $clock_pin] - $late}]
    set ancestors [ancestor_nets $clock_pin 3]
    lassign [$gate getLocation] x y
    set best ""
    foreach candidate $candidates {
      lassign $candidate net driver arrival
      if {$net eq [$clock_pin getNet]} continue
      lassign [$driver getLocation] bx by
      set distance [expr {(abs($bx - $x) + abs($by - $y)) / 1000.0}]
      if {$distance > $radius && [lsearch -exact $ancestors $net] < 0} continue
      set miss [expr {abs($arrival + 0.2 * $distance - $wanted)}]
      if {$best eq "" || $miss < [lindex $best 0]} { set best [list $miss $net] }
    }
    if {$best eq "" || [lindex $best 0] >= $late - $step / 2} continue
    lappend moves [list $clock_pin [lindex $best 1]]
  }
  return $moves
}

proc apply_advances {moves} {
  foreach move $moves {
    lassign $move clock_pin net
    $clock_pin disconnect
    $clock_pin connect $net
  }
}

# Plan one delay buffer at the clock input of each gate whose sinks clock more than step ps early
proc plan_delays {target step} {
  set early {}
  foreach gate [clock_gates] {
    set late [gate_lateness $gate $target]
    if {$late ne "" && -$late > $step} { lappend early $gate }
  }
  return $early
}

proc apply_delays {gates cell prefix} {
  foreach gate $gates {
    set clock_pin [$gate findITerm CLK]
    lassign [$gate getLocation] x y
    set index [incr ::clock_delay_count]
    insert_buffer -buffer_cell $cell -net [[$clock_pin getNet] getName] \
      -load_pins [list "[$gate getName]/CLK"] -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name "${prefix}_$index" -net_name "${prefix}_net_$index"
  }
}

# The same by database edits, which an incremental global route follows. Within one,
# insert_buffer stopped the stage with EST-0104.
proc add_delays {gates cell prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  foreach gate $gates {
    set clock_pin [$gate findITerm CLK]
    set net [$clock_pin getNet]
    set index [incr ::clock_delay_count]
    set buffer [odb::dbInst_create $block $master "${prefix}_$index"]
    set delayed [odb::dbNet_create $block "${prefix}_net_$index"]
    $delayed setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed
    $clock_pin disconnect
    $clock_pin connect $delayed
    lassign [$gate getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}
set ::clock_delay_count 0
