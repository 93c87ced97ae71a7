# Clock latency and skew report
source flow/common.tcl
load_stage
set ::clock_tree_built 1
load_timing {ss ff}
set block [ord::get_db_block]
if {[info exists ::env(SPEF_SS)]} {
  read_spef -corner ss $::env(SPEF_SS)
  read_spef -corner ff $::env(SPEF_FF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
sta::worst_slack -max

# Follow a clock pin back to its port, noting a clock gate on the way
proc clock_source {iterm} {
  set gated 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $gated]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set gated 1
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return {"" 0}
}

# Collect the register and SRAM clock pins of each clock, by kind
puts "clock report: tracing clock pins"
set groups {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set iterm [$inst findITerm clk]
    set kind sram
  } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
    set iterm [$inst findITerm CLK]
    set kind ""
  } else {
    continue
  }
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  lassign [clock_source $iterm] port gated
  if {$port eq ""} {
    error "clock report: [$inst getName] has no clock from a port"
  }
  if {$kind eq ""} { set kind [expr {$gated ? "gated" : "ungated"}] }
  dict lappend groups [list $port $kind] [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
}

# Print latency and skew for each clock and kind, late at ss and early at ff
file mkdir $build/reports
set out [open $build/reports/clock.txt w]
set header "Clock arrival at register and SRAM clock pins in ps: late at ss, early at ff, derates in"
puts $header
puts $out $header
set line [format "%-10s %-8s %6s %8s %8s %8s %8s %8s %8s %8s %8s" clock kind pins \
  "ss min" "ss mean" "ss max" "ss skew" "ff min" "ff mean" "ff max" "ff skew"]
puts $line
puts $out $line
set ports [lsort -unique [lmap key [dict keys $groups] {lindex $key 0}]]
foreach port $ports {
  set rows {}
  set all {}
  foreach kind {ungated gated sram} {
    if {![dict exists $groups [list $port $kind]]} continue
    set pins [dict get $groups [list $port $kind]]
    lappend rows $kind $pins
    lappend all {*}$pins
  }
  foreach {kind pins} [concat $rows [list all $all]] {
    set late [lmap pin $pins {get_property $pin arrival_max_rise}]
    set early [lmap pin $pins {get_property $pin arrival_min_rise}]
    set late_min [tcl::mathfunc::min {*}$late]
    set late_max [tcl::mathfunc::max {*}$late]
    set early_min [tcl::mathfunc::min {*}$early]
    set early_max [tcl::mathfunc::max {*}$early]
    set line [format "%-10s %-8s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $port $kind [llength $pins] \
      $late_min [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] $late_max [expr {$late_max - $late_min}] \
      $early_min [expr {[tcl::mathop::+ {*}$early] / [llength $early]}] $early_max [expr {$early_max - $early_min}]]
    puts $line
    puts $out $line
  }
}
close $out
puts "clock report: wrote $build/reports/clock.txt"
