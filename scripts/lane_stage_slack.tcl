# Lane stage slack check
source flow/common.tcl
source scripts/layout_timing.tcl
load_stage
puts "lane stages: timing on [time_layout]"

# Group each lane register by the clock gate of its stage
puts "lane stages: grouping registers by stage clock gate"
lassign [lane_stage_registers] groups free
if {[dict size $groups] == 0} {
  error "lane stages: no lane registers found"
}
puts "lane stages: $free registers on the free clock left out"

# Find the worst setup slack of every stage in every lane
set worst {}
foreach lane $lane_names {
  for {set stage 1} {$stage <= $stage_count} {incr stage} {
    if {![dict exists $groups [list $lane $stage]]} {
      error "lane stages: lane $lane has no stage $stage registers"
    }
    set found [worst_data_pin [dict get $groups [list $lane $stage]]]
    if {$found eq {}} {
      error "lane stages: lane $lane stage $stage has no timed data pin"
    }
    dict set worst $lane $stage [lindex $found 0]
  }
}

# Print the table
puts [format "%-6s %s" stage [join [lmap lane $lane_names {format "%10s" "lane $lane"}] ""]]
for {set stage 1} {$stage <= $stage_count} {incr stage} {
  puts [format "%-6s %s" $stage [join [lmap lane $lane_names {format "%10.1f" [dict get $worst $lane $stage]}] ""]]
}

# Hold the spread of each lane's stage slacks to the limit
set over {}
foreach lane $lane_names {
  set values [dict values [dict get $worst $lane]]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set spread [expr {$high - $low}]
  puts [format "lane stages: lane %s, worst %.1f ps, best %.1f ps, spread %.1f ps (limit %.0f ps)" \
    $lane $low $high $spread $spread_limit]
  if {$spread > $spread_limit} { lappend over $lane }
}
if {[llength $over] > 0} {
  puts "lane stages: FAIL, spread over the limit in lane [join $over { and }]"
  exit 1
}
puts "lane stages: PASS"
