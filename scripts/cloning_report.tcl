# Register cloning report after placement
source flow/common.tcl
source scripts/layout_timing.tcl
load_stage
load_timing ss
set block [ord::get_db_block]
estimate_parasitics -placement
sta::worst_slack -max

# Worst setup slack at a register pin in ps, empty when unconstrained
proc pin_slack {inst pin} {
  set slack [get_property [sta::find_pin "[$inst getName]/$pin"] slack_max]
  expr {$slack eq "INF" ? "" : $slack}
}

# Format a slack, or a dash when it is unconstrained
proc slack_text {slack} {
  expr {$slack eq "" || $slack >= 1e8 ? "-" : [format %.1f $slack]}
}

# Read the slack before cloning that the cloning stage wrote for each register
set table [file dirname $::env(INPUT_DB)]/reports/cloning_global.txt
puts "cloning report: reading $table"
if {![file readable $table]} {
  error "cloning report: no cloning table $table"
}
set source [open $table]
set lines [split [read $source] \n]
close $source
set before {}
set header 0
foreach line $lines {
  if {!$header} {
    set header [string match "register *" $line]
    continue
  }
  if {[string trim $line] eq ""} continue
  if {![regexp {^(\S+)\s+(\d+)\s+(\d+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)$} $line -> \
    name sinks copies launch - capture -]} {
    error "cloning report: unreadable line in $table: $line"
  }
  dict set before $name [list $sinks $copies $launch $capture]
}
if {[dict size $before] == 0} {
  error "cloning report: no cloned registers in $table"
}

# Collect each register and its copies, which are named <register>$clone<n>
puts "cloning report: timing each cloned register and its copies after placement"
set families {}
foreach inst [$block getInsts] {
  if {[regexp {^(.+)\$clone([0-9]+)$} [string map {\\ {}} [$inst getName]] -> name index]} {
    dict lappend families $name [list $index $inst]
  }
}
dict for {name copies} $families {
  if {![dict exists $before $name]} {
    error "cloning report: $name has copies but no entry in $table"
  }
}

# Write the table: each register with its figures before and after, then each copy
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$build/reports/cloning.txt"}]
set out [open $report w]
puts $out "Register cloning, setup at SS in func mode with ideal clocks and placement parasitics"
puts $out ""
puts $out "Before is global placement ahead of cloning ([file tail $table]), after is [file tail $::env(INPUT_DB)]."
puts $out "A register's row gives its sinks before cloning, its number of copies (itself included) and its"
puts $out "worst slack before and after. The rows below it give the sinks and slack of each copy after"
puts $out "placement. Sinks are input pins and ports reached through buffers and inverters, and after"
puts $out "placement they include the scan input. Slack is in ps at the output (launch) and at the data"
puts $out "input (capture)."
puts $out ""
puts $out [string trimright [format "%-74s %6s %6s %8s %8s %8s %8s" "Register and copies" Sinks Copies Launch "" Capture ""]]
puts $out [format "%-74s %6s %6s %8s %8s %8s %8s" "" "" "" before after before after]
set count 0
dict for {name figures} $before {
  lassign $figures sinks copies launch_before capture_before
  set original [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$original eq "NULL"} {
    error "cloning report: no instance $name in [file tail $::env(INPUT_DB)]"
  }
  set members [list $original]
  if {[dict exists $families $name]} {
    foreach copy [lsort -integer -index 0 [dict get $families $name]] {
      lappend members [lindex $copy 1]
    }
  }
  if {[llength $members] != $copies} {
    error "cloning report: $name has [llength $members] members, the cloning stage made $copies"
  }
  set rows {}
  set launch_after {}
  set capture_after {}
  foreach member $members {
    set output [[$member findITerm QN] getNet]
    if {$output eq "NULL"} {
      error "cloning report: [$member getName] drives nothing"
    }
    set launch [pin_slack $member QN]
    set capture [pin_slack $member D]
    if {$launch ne ""} { lappend launch_after $launch }
    if {$capture ne ""} { lappend capture_after $capture }
    lappend rows [format "  %-72s %6d %6s %8s %8s %8s %8s" [string map {\\ {}} [$member getName]] \
      [sink_count $output] "" "" [slack_text $launch] "" [slack_text $capture]]
  }
  set launch_after [expr {[llength $launch_after] ? [tcl::mathfunc::min {*}$launch_after] : ""}]
  set capture_after [expr {[llength $capture_after] ? [tcl::mathfunc::min {*}$capture_after] : ""}]
  puts $out [format "%-74s %6d %6d %8s %8s %8s %8s" $name $sinks $copies [slack_text $launch_before] \
    [slack_text $launch_after] [slack_text $capture_before] [slack_text $capture_after]]
  puts $out [join $rows \n]
  incr count
}
close $out
puts "cloning report: $count registers, [dict size $families] with copies found, wrote $report"
