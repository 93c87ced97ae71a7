# Cloning report after placement
source flow/common.tcl
load_stage
load_timing ss
set block [ord::get_db_block]
estimate_parasitics -placement
sta::worst_slack -max

# Worst setup slack at a pin of each copy, in ps
proc family_slack {members pin} {
  set worst 1e9
  foreach member $members {
    set slack [get_property [sta::find_pin "[$member getName]/$pin"] slack_max]
    if {$slack ne "INF"} { set worst [expr {min($worst, $slack)}] }
  }
  return $worst
}

# Read the table that the cloning stage wrote and time each register and its copies again
puts "cloning report: timing each cloned register and its copies after placement"
set source [open $build/reports/cloning_global.txt]
set lines [split [read $source] \n]
close $source
set out [open $build/reports/cloning.txt w]
puts $out "Register cloning: setup slack at SS in ps before cloning (global placement), after cloning"
puts $out "(global placement, before repair) and after placement repair, at QN (launch) and D (capture)."
puts $out "Sinks are input pins reached through buffers and inverters, the scan input included after placement."
puts $out ""
puts $out [format "%-60s %6s %6s %8s %8s %8s %8s %8s %6s" register sinks copies "QN pre" "QN post" "QN placed" "D pre" "D placed" "now"]
set count 0
foreach line $lines {
  if {![regexp {^(\S+\$\S*)\s+(\d+)\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> name sinks copies out_pre out_post in_pre in_post]} continue
  set escaped [string map {[ \\[ ] \\]} $name]
  set members {}
  for {set index 0} {$index < $copies} {incr index} {
    set member_name [expr {$index == 0 ? $escaped : "${escaped}\$clone$index"}]
    set member [$block findInst $member_name]
    if {$member eq "NULL"} {
      error "cloning report: no instance $member_name"
    }
    lappend members $member
  }
  set most 0
  foreach member $members {
    set sinks_now 0
    set net [[$member findITerm QN] getNet]
    set pending [list $net]
    while {[llength $pending]} {
      set net [lindex $pending end]
      set pending [lreplace $pending end end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set output [expr {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] ? [$inst findITerm Y] : "NULL"}]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        } else {
          incr sinks_now
        }
      }
    }
    set most [expr {max($most, $sinks_now)}]
  }
  puts $out [format "%-60s %6d %6d %8.1f %8.1f %8.1f %8.1f %8.1f %6d" $name $sinks $copies $out_pre $out_post \
    [family_slack $members QN] $in_pre [family_slack $members D] $most]
  incr count
}
close $out
if {$count == 0} {
  error "cloning report: no cloned registers read"
}
puts "cloning report: $count registers, wrote $build/reports/cloning.txt"
