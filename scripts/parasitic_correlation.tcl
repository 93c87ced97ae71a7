# Parasitic correlation: placement wire estimate against extracted parasitics
#
# On a routed database with its extracted SPEF (SPEF_SS), takes the worst PATHS (100) setup paths at SS
# in func mode on the extracted wires, then times the same endpoints on the placement estimate
# (the platform's wire RC, as the stages before routing see it). For the signal nets on those
# paths it compares the wire capacitance, and for the paths their data delay. It fails when a
# file is missing, when no path is found, or when a net's figure cannot be read.
source flow/common.tcl
load_stage
set ::clock_tree_built 1
set count [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 100}]
if {![info exists ::env(SPEF_SS)] || ![file readable $::env(SPEF_SS)]} {
  error "correlation: no parasitics file, give SPEF_SS"
}
load_timing ss
read_spef -corner ss $::env(SPEF_SS)
set corner [sta::find_scene ss]

# Data delay of a path: arrival at its endpoint less arrival at its startpoint
proc data_delay {path} {
  set points [get_property $path points]
  return [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
}

# Signal nets driven along a path, by driver pin
proc path_nets {path} {
  set nets {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {![$pin is_driver]} continue
    set net [$pin net]
    if {$net eq "NULL" || $net eq ""} continue
    lappend nets [get_full_name $net]
  }
  return [lsort -unique $nets]
}

proc wire_cap {name} {
  set net [sta::find_net $name]
  if {$net eq "NULL" || $net eq ""} { error "correlation: net $name not found" }
  set cap [$net wire_capacitance $::corner max]
  if {![string is double -strict $cap]} { error "correlation: no wire capacitance on $name" }
  return $cap
}

# Extracted wires
set endpoints {}
set extracted_delay {}
set nets {}
set paths [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
set paths [lrange [lsort -real -command {apply {{a b} {expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $paths] 0 [expr {$count - 1}]]
foreach path $paths {
  set endpoint [get_full_name [get_property $path endpoint]]
  lappend endpoints $endpoint
  dict set extracted_delay $endpoint [data_delay $path]
  foreach net [path_nets $path] { dict set nets $net 1 }
}
if {[llength $endpoints] == 0} { error "correlation: no setup paths" }
set extracted_cap {}
foreach net [dict keys $nets] { dict set extracted_cap $net [wire_cap $net] }

# Placement estimate on the same netlist and placement
estimate_parasitics -placement
set estimated_delay {}
foreach endpoint $endpoints {
  if {[catch {get_pins $endpoint} target] || $target eq ""} { set target [get_ports $endpoint] }
  set path [lindex [find_timing_paths -path_delay max -to $target -group_path_count 1] 0]
  if {$path eq ""} { error "correlation: no estimated path to $endpoint" }
  dict set estimated_delay $endpoint [data_delay $path]
}
set estimated_cap {}
foreach net [dict keys $nets] { dict set estimated_cap $net [wire_cap $net] }

# Length of a routed wire in database units: the sum of its segments, vias counting nothing
proc routed_length {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set length 0
  set previous {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
      set previous {}
    } elseif {$op == $odb::dbWireDecoder_JUNCTION} {
      set previous [$decoder getPoint]
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [$decoder getPoint]
      if {[llength $previous] >= 2} {
        incr length [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
      }
      set previous $point
    }
  }
  return $length
}

proc median {values} {
  set sorted [lsort -real $values]
  set n [llength $sorted]
  if {$n == 0} { error "correlation: nothing to take a median of" }
  return [expr {$n % 2 ? [lindex $sorted [expr {$n / 2}]] : ([lindex $sorted [expr {$n / 2 - 1}]] + [lindex $sorted [expr {$n / 2}]]) / 2.0}]
}

set delay_ratios {}
foreach endpoint $endpoints {
  set estimated [dict get $estimated_delay $endpoint]
  if {$estimated > 0} { lappend delay_ratios [expr {[dict get $extracted_delay $endpoint] / $estimated}] }
}
set cap_ratios {}
set extracted_total 0.0
set estimated_total 0.0
set long_extracted 0.0
set long_estimated 0.0
set long_nets 0
set long_routed_length 0.0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set block [ord::get_db_block]
foreach net [dict keys $nets] {
  set e [dict get $extracted_cap $net]
  set p [dict get $estimated_cap $net]
  set extracted_total [expr {$extracted_total + $e}]
  set estimated_total [expr {$estimated_total + $p}]
  if {$p > 1e-18} { lappend cap_ratios [expr {$e / $p}] }
  # Nets of 5 fF or more extracted: the long wires, where the estimate matters
  if {$e >= 5e-15} {
    set long_extracted [expr {$long_extracted + $e}]
    set long_estimated [expr {$long_estimated + $p}]
    incr long_nets
    set db_net [sta::sta_to_db_net [sta::find_net $net]]
    if {$db_net eq "NULL" || [$db_net getWire] eq "NULL"} { error "correlation: net $net has no routed wire" }
    set long_routed_length [expr {$long_routed_length + [routed_length [$db_net getWire]] / double($dbu)}]
  }
}
if {$estimated_total <= 0} { error "correlation: no estimated wire capacitance" }

puts "correlation: $::env(INPUT_DB) with [file tail $::env(SPEF_SS)], [llength $endpoints] worst setup endpoints at SS, [dict size $nets] signal nets"
puts [format "correlation: wire capacitance extracted / placement estimate: total %.3f, median net %.3f" \
  [expr {$extracted_total / $estimated_total}] [median $cap_ratios]]
if {$long_nets > 0 && $long_estimated > 0} {
  puts [format "correlation: wire capacitance on the %d nets of 5 fF or more: extracted / estimate %.3f" $long_nets [expr {$long_extracted / $long_estimated}]]
  # The estimate's length follows from its capacitance per micron (set_wire_rc -signal)
  set rc [open $::platform/setRC.tcl]
  set rc_text [read $rc]
  close $rc
  if {![regexp -line {^set_wire_rc -signal .*-capacitance ([0-9.eE+-]+)} $rc_text -> signal_cap]} {
    error "correlation: no signal wire capacitance in the platform's setRC.tcl"
  }
  set per_um [sta::capacitance_ui_sta $signal_cap]
  puts [format "correlation: on those nets, routed length %.0f um against an estimated %.0f um; extracted %.4f fF/um against %.4f fF/um estimated" \
    $long_routed_length [expr {$long_estimated / $per_um}] [expr {$long_extracted / $long_routed_length * 1e15}] [expr {$per_um * 1e15}]]
}
puts [format "correlation: data delay extracted / placement estimate: median path %.3f, lowest %.3f, highest %.3f" \
  [median $delay_ratios] [tcl::mathfunc::min {*}$delay_ratios] [tcl::mathfunc::max {*}$delay_ratios]]
