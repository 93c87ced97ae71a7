# Cell count by kind
source flow/common.tcl
load_stage
set block [ord::get_db_block]

# Sort instances by kind; the resizer names its hold buffers hold*
puts "cell count: sorting instances"
set kinds {macro 0 tap 0 fill 0 flop 0 scan_flop 0 clock_gate 0 clock_buffer 0 hold_buffer 0 port_buffer 0 repair_buffer 0 logic 0}
set vt {L 0 SL 0 R 0}
set cells 0
set area 0.0
set layout_kinds {flops 0 "register clones" 0 "clock gates" 0 "clock gate clones" 0 "clock tree" 0 "hold buffers" 0 "port buffers" 0 "repair buffers" 0 "tie cells" 0 "logic cells" 0}
set hold_buffers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [$inst getName]
  if {[$master isBlock]} {
    dict incr kinds macro
    continue
  }
  if {[string match TAPCELL* $master_name]} {
    dict incr kinds tap
    continue
  }
  if {[regexp {^(FILLER|DECAP)} $master_name]} {
    dict incr kinds fill
    continue
  }
  incr cells
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[regexp {_ASAP7_75t_(L|SL|R)$} $master_name -> flavor]} { dict incr vt $flavor }
  if {[string match SDFH* $master_name]} {
    dict incr kinds scan_flop
  } elseif {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    dict incr kinds flop
  } elseif {[string match ICG* $master_name]} {
    dict incr kinds clock_gate
  } elseif {[string match hold* $name]} {
    dict incr kinds hold_buffer
  } elseif {[regexp {^(clkbuf|clkload|cts)} $name]} {
    dict incr kinds clock_buffer
  } elseif {[regexp {^(input|output|scan_en_buffer|test_mode_buffer)} $name]} {
    dict incr kinds port_buffer
  } elseif {[regexp {^(BUF|INV|HB)} $master_name] && ![regexp {^_[0-9]+_$} $name]} {
    dict incr kinds repair_buffer
  } else {
    dict incr kinds logic
  }

  # Sort again by the kinds of the layout table. The tree stage's own delay and SRAM clock
  # buffers count as clock tree here, where the table above has them as repair buffers.
  set clone [string match {*$clone*} $name]
  if {[regexp {^(SDFH|DFF|DHL|DLL)} $master_name]} {
    dict incr layout_kinds [expr {$clone ? "register clones" : "flops"}]
  } elseif {[string match ICG* $master_name]} {
    dict incr layout_kinds [expr {$clone ? "clock gate clones" : "clock gates"}]
  } elseif {[string match hold* $name]} {
    dict incr layout_kinds "hold buffers"
    lappend hold_buffers $inst
  } elseif {[regexp {^(clkbuf|clkload|cts|delaybuf|clock_delay_|clock_sram_)} $name]} {
    dict incr layout_kinds "clock tree"
  } elseif {[regexp {^(input|output|scan_en_buffer|test_mode_buffer)} $name]} {
    dict incr layout_kinds "port buffers"
  } elseif {[regexp {^(BUF|INV|HB)} $master_name] && ![regexp {^_[0-9]+_$} $name]} {
    dict incr layout_kinds "repair buffers"
  } elseif {[string match TIE* $master_name]} {
    dict incr layout_kinds "tie cells"
  } else {
    dict incr layout_kinds "logic cells"
  }
}

# Print the table
puts [format "%-16s %8s" kind count]
dict for {kind count} $kinds {
  puts [format "%-16s %8d" $kind $count]
}
puts [format "%-16s %8d" "placed cells" $cells]
puts [format "%-16s %8d" "without hold" [expr {$cells - [dict get $kinds hold_buffer]}]]

# Print the layout table
puts [format "%-16s %8s" "layout kind" count]
dict for {kind count} $layout_kinds {
  puts [format "%-16s %8d" $kind $count]
}
set sorted [tcl::mathop::+ {*}[dict values $layout_kinds]]
puts [format "%-16s %8d" "layout total" $sorted]
if {$sorted != $cells} {
  puts stderr "cell count: ERROR the layout table holds $sorted cells, not $cells"
  exit 1
}

# End points of a net, through buffers and inverters
proc end_points {net} {
  set ends {}
  foreach bterm [$net getBTerms] {
    lappend ends [list port [$bterm getName]]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set output ""
    foreach candidate [$inst getITerms] {
      if {[$candidate isOutputSignal]} { set output $candidate }
    }
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && $output ne "" && [$output getNet] ne "NULL"} {
      lappend ends {*}[end_points [$output getNet]]
    } else {
      lappend ends [list pin $iterm]
    }
  }
  return $ends
}

# Start of the path through a hold buffer: an input port, or the first cell that is not a buffer
proc starts_at_port {inst} {
  while {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
    if {$net eq "NULL"} { return 0 }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return [expr {[llength [$net getBTerms]] > 0}] }
    set inst $driver
  }
  return 0
}

# Count hold buffers by the kind of end point of their path, with the rules of the hold miss
# count in flow/4_2_repair.tcl: a scan input (SI), an SRAM input, or else register to register.
# A buffer in a chain of hold buffers takes the end points of the whole chain, and paths that
# start at an input port (the scan inputs of the chains among them) are counted apart.
puts "cell count: tracing [llength $hold_buffers] hold buffers to their end points"
set hold_kinds {scan 0 sram 0 register 0}
foreach buffer $hold_buffers {
  set output ""
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal]} { set output $iterm }
  }
  if {$output eq "" || [$output getNet] eq "NULL"} {
    puts stderr "cell count: ERROR hold buffer [$buffer getName] drives no net"
    exit 1
  }
  set found {}
  foreach end [end_points [$output getNet]] {
    lassign $end type object
    if {$type eq "port"} {
      lappend found port
    } elseif {[[$object getMTerm] getName] eq "SI"} {
      lappend found scan
    } elseif {[[[$object getInst] getMaster] isBlock]} {
      lappend found sram
    } else {
      lappend found register
    }
  }
  if {[llength $found] == 0} {
    puts stderr "cell count: ERROR hold buffer [$buffer getName] reaches no end point"
    exit 1
  }
  set kind [join [lsort -unique $found] +]
  if {[starts_at_port $buffer]} {
    append kind " from port"
  }
  dict incr hold_kinds $kind
}

# Buffers whose end points are of more than one kind are listed by their mix
puts [format "%-34s %8s" "hold buffers to" count]
foreach kind [concat {scan sram register} [lsort [lrange [dict keys $hold_kinds] 3 end]]] {
  puts [format "%-34s %8d" "hold to $kind" [dict get $hold_kinds $kind]]
}
if {[tcl::mathop::+ {*}[dict values $hold_kinds]] != [dict get $layout_kinds "hold buffers"]} {
  puts stderr "cell count: ERROR hold buffers by end point do not add up"
  exit 1
}

puts [format "cell count: %d cells, %.0f um2, LVT %.1f%%, SLVT %.1f%%" $cells $area \
  [expr {100.0 * [dict get $vt L] / $cells}] [expr {100.0 * [dict get $vt SL] / $cells}]]
