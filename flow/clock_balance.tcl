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

set ::clock_delay_count 0

# Take out the root buffer below each clock gate whose registers clock more than step ps late
# and whose root buffer drives two leaf buffers, so the gate drives them itself. Over four
# leaf buffers the gate (ICGx1) was slower than the root buffer that it replaced.
proc trim_gate_roots {target step} {
  set block [ord::get_db_block]
  set trimmed 0
  foreach gate [clock_gates] {
    set late [gate_lateness $gate $target]
    if {$late eq "" || $late <= $step} continue
    set net [[$gate findITerm GCLK] getNet]
    set loads [lmap iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set iterm
    }]
    if {[llength $loads] != 1} continue
    set root [[lindex $loads 0] getInst]
    if {![regexp {^BUF} [[$root getMaster] getName]]} continue
    set below [[$root findITerm Y] getNet]
    set sinks [lmap iterm [$below getITerms] {
      if {[$iterm isOutputSignal]} continue
      set iterm
    }]
    if {[llength $sinks] > 2} continue
    foreach sink $sinks {
      $sink disconnect
      $sink connect $net
    }
    odb::dbInst_destroy $root
    odb::dbNet_destroy $below
    incr trimmed
  }
  return $trimmed
}
