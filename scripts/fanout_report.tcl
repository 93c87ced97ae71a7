# Register fanout report on the final layout
source flow/common.tcl
source scripts/layout_timing.tcl
load_stage
if {![info exists ::env(SPEF_SS)] || $::env(SPEF_SS) eq ""} {
  error "fanout report: no parasitics, give SPEF_SS"
}
set timing [time_layout]
set block [ord::get_db_block]
sta::worst_slack -max

# Register groups held to the fanout limit. The stall path is the back-pressure from the egress
# buffer (entry count and space flag) and from the ingress queues (pointers and registered ready).
set groups [list \
  lanes {^gen_lane\[[0-9]+\]\.u_lane\.} \
  "linear layer" {^u_linear_layer\.} \
  "round sequencer" {^u_round_sequencer\.} \
  "stall path" {^(u_egress\.(claimed|egress_space)|u_ingress\.(head|tail|tready_q))([\[$]|$)}]
set partial_sum {^u_linear_layer\.partial_held\[([0-9]+)\]}

# Count the sinks of every register in the groups
puts "fanout report: counting register sinks through buffers and inverters"
set counted {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]]} continue
  set name [string map {\\ {}} [$inst getName]]
  foreach {group pattern} $groups {
    if {![regexp $pattern $name]} continue
    set sinks 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        incr sinks [sink_count [$iterm getNet]]
      }
    }
    dict lappend counted $group [list $sinks $name $inst]
    break
  }
}
foreach {group pattern} $groups {
  if {![dict exists $counted $group]} {
    error "fanout report: no registers found in the $group"
  }
}

# Summarize each group against the limit
set out [open $::env(REPORT) w]
puts $out "Final layout: [file tail $::env(INPUT_DB)], $timing"
puts $out ""
puts $out "Sinks are input pins and ports reached through buffers and inverters, the scan input included."
puts $out ""
puts $out [format "%-16s %9s %8s %6s  %s" Group Registers Largest "Over" Register]
set largest {0 ""}
foreach {group pattern} $groups {
  set members [lsort -integer -decreasing -index 0 [dict get $counted $group]]
  set over 0
  foreach member $members {
    if {[lindex $member 0] > $fanout_limit} { incr over }
  }
  lassign [lindex $members 0] most name
  puts $out [format "%-16s %9d %8d %6d  %s" $group [llength $members] $most $over $name]
  if {$most > [lindex $largest 0]} { set largest [list $most $name] }
}
puts $out ""
set verdict [format "Largest fanout %d (%s) against %d, %s" {*}$largest $fanout_limit \
  [expr {[lindex $largest 0] > $fanout_limit ? "missed" : "met"}]]
puts $out $verdict
puts "fanout report: $verdict"

# List the stall path registers
puts $out ""
puts $out "Stall path registers"
puts $out ""
puts $out [format "%-60s %6s" Register Sinks]
foreach member [lsort -dictionary -index 1 [dict get $counted "stall path"]] {
  puts $out [format "%-60s %6d" [lindex $member 1] [lindex $member 0]]
}

# List the partial-round sum register, bit by bit, with its copies
set bits {}
foreach member [dict get $counted "linear layer"] {
  lassign $member sinks name inst
  if {![regexp $partial_sum $name -> bit]} continue
  dict lappend bits $bit [list $name $sinks [get_property [sta::find_pin "[$inst getName]/QN"] slack_max]]
}
if {[dict size $bits] == 0} {
  error "fanout report: no partial-round sum register found"
}
puts $out ""
puts $out "Partial-round sum register (u_linear_layer.partial_held) and its copies, launch slack in ps"
puts $out ""
puts $out [format "%-64s %6s %8s" "Register or copy" Sinks Slack]
foreach bit [lsort -integer [dict keys $bits]] {
  foreach member [lsort -dictionary -index 0 [dict get $bits $bit]] {
    lassign $member name sinks slack
    puts $out [format "%-64s %6d %8s" $name $sinks [expr {$slack eq "INF" ? "-" : [format %.1f $slack]}]]
  }
}
close $out
puts "fanout report: [dict size $bits] partial-round sum bits, wrote $::env(REPORT)"
