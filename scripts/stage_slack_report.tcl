# Lane stage slack report section
source flow/common.tcl
source scripts/layout_timing.tcl
load_stage
set timing [time_layout]
puts "stage slack: timing on $timing"

# Group the lane registers by stage
lassign [lane_stage_registers] groups free
puts "stage slack: [dict size $groups] lane stages found, $free valid bits on the free clock left out"

# Trace the worst path into each stage
set rows {}
set worst {}
foreach lane $lane_names {
  for {set stage 1} {$stage <= $stage_count} {incr stage} {
    if {![dict exists $groups [list $lane $stage]]} {
      error "stage slack: lane $lane has no stage $stage registers"
    }
    set registers [dict get $groups [list $lane $stage]]
    set found [worst_data_pin $registers]
    if {$found eq {}} {
      error "stage slack: lane $lane stage $stage has no timed data pin"
    }
    set path [find_timing_paths -to [lindex $found 1] -path_delay max -group_path_count 1]
    if {[llength $path] != 1} {
      error "stage slack: no setup path into lane $lane stage $stage"
    }
    set slack [get_property $path slack]
    set start [string map {\\ {}} [get_full_name [get_property $path startpoint]]]
    set end [string map {\\ {}} [get_full_name [get_property $path endpoint]]]
    lappend rows [format "%-4s %5d %9d %8.1f  %-64s %s" $lane $stage [llength $registers] $slack $start $end]
    dict set worst $lane $stage $slack
  }
}

# Write the section
set out [open $::env(REPORT) w]
puts $out "[expr {[info exists ::env(SECTION)] ? $::env(SECTION) : {Database}}]: [file tail $::env(INPUT_DB)], $timing"
puts $out ""
puts $out [format "%-4s %5s %9s %8s  %-64s %s" Lane Stage Registers "Slack" Startpoint Endpoint]
foreach row $rows {
  puts $out $row
}
puts $out ""
foreach lane $lane_names {
  set stages [dict get $worst $lane]
  set low [tcl::mathfunc::min {*}[dict values $stages]]
  set high [tcl::mathfunc::max {*}[dict values $stages]]
  set low_stage [lindex [dict filter $stages value $low] 0]
  set high_stage [lindex [dict filter $stages value $high] 0]
  set spread [expr {$high - $low}]
  set line [format "Lane %s: worst stage %d at %.1f ps, best stage %d at %.1f ps, spread %.1f ps against %.0f ps, %s" \
    $lane $low_stage $low $high_stage $high $spread $spread_limit [expr {$spread > $spread_limit ? "missed" : "met"}]]
  puts $out $line
  puts "stage slack: $line"
}
close $out
puts "stage slack: wrote $::env(REPORT)"
