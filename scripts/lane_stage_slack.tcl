# Lane stage slack report
source flow/common.tcl
load_stage
load_timing ss
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]
set spread_limit 100.0

# Group each lane register by the clock gate of its stage
puts "lane stages: grouping registers by stage clock gate"
set worst {}
set lanes {}
set ungated 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]]} continue
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^gen_lane\[([0-9]+)\]\.u_lane\.} $name -> lane]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  set gate ""
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} { set gate [string map {\\ {}} [[$iterm getInst] getName]] }
  }
  # The valid bits run on the free clock and are no data stage.
  if {![regexp {gen_stage_gate\[([0-9]+)\]} $gate -> stage]} {
    incr ungated
    continue
  }
  set slack [get_property [get_pins "$name/D"] slack_max]
  if {$slack eq "INF" || $slack eq ""} continue
  set key [list $lane $stage]
  if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
    dict set worst $key $slack
  }
  dict set lanes $lane 1
}
if {[dict size $worst] == 0} {
  error "lane stages: no lane registers found"
}
puts "lane stages: $ungated registers on the free clock left out"

# Print the worst setup slack of every stage in every lane
set lanes [lsort -integer [dict keys $lanes]]
set stages [lsort -integer -unique [lmap key [dict keys $worst] {lindex $key 1}]]
puts [format "%-6s %s %10s" stage [join [lmap lane $lanes {format "%10s" "lane $lane"}] ""] worst]
set stage_worst {}
foreach stage $stages {
  set row {}
  set low ""
  foreach lane $lanes {
    if {[dict exists $worst [list $lane $stage]]} {
      set slack [dict get $worst [list $lane $stage]]
      lappend row [format "%10.1f" $slack]
      if {$low eq "" || $slack < $low} { set low $slack }
    } else {
      lappend row [format "%10s" -]
    }
  }
  dict set stage_worst $stage $low
  puts [format "%-6s %s %10.1f" $stage [join $row ""] $low]
}

# Hold the spread of the stages' worst slacks to the limit
set values [dict values $stage_worst]
set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
puts [format "lane stages: %d stages, worst %.1f ps, best %.1f ps, spread %.1f ps (limit %.0f ps)" \
  [llength $stages] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $spread $spread_limit]
if {$spread > $spread_limit} {
  puts "lane stages: FAIL, spread over the limit"
  exit 1
}
puts "lane stages: PASS"
