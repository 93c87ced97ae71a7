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
}

# Print the table
puts [format "%-16s %8s" kind count]
dict for {kind count} $kinds {
  puts [format "%-16s %8d" $kind $count]
}
puts [format "%-16s %8d" "placed cells" $cells]
puts [format "%-16s %8d" "without hold" [expr {$cells - [dict get $kinds hold_buffer]}]]
puts [format "cell count: %d cells, %.0f um2, LVT %.1f%%, SLVT %.1f%%" $cells $area \
  [expr {100.0 * [dict get $vt L] / $cells}] [expr {100.0 * [dict get $vt SL] / $cells}]]
