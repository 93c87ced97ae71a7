# Scan chain stitching
source flow/common.tcl
load_stage
set block [ord::get_db_block]

# Follow a clock pin back through clock gates and buffers to its port
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# Flops whose D the given flop's QN reaches through at most two gates, such as a reset AND
proc next_stages {inst} {
  set found {}
  set nets [list [[$inst findITerm QN] getNet]]
  for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        set name [[$iterm getMTerm] getName]
        set master [[$load getMaster] getName]
        if {[string match SDFH* $master] && $name eq "D"} {
          lappend found $load
        } elseif {![string match SDFH* $master] && ![$load isBlock] && [$iterm isInputSignal]} {
          foreach output [$load getITerms] {
            if {[$output isOutputSignal]} { lappend further [$output getNet] }
          }
        }
      }
    }
    set nets $further
  }
  return $found
}

# Sort scan flops by clock; keep each synchronizer's stages together and in order
set domains {core_clk {} hclk {}}
set sync_groups {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [$inst findITerm CLK]]
  if {$port ni {core_clk hclk}} {
    error "scan: [$inst getName] is clocked from '$port'"
  }
  set name [$inst getName]
  if {[regexp {^(u_config\..*sync[^.]*)\.} $name -> group]} {
    dict lappend sync_groups $group $inst
    dict set group_clock $group $port
  } else {
    dict lappend domains $port [list $inst]
  }
}
dict for {group members} $sync_groups {
  set later {}
  foreach inst $members {
    foreach next [next_stages $inst] {
      if {$next in $members} { dict set later $next $inst }
    }
  }
  set heads [lmap inst $members {expr {[dict exists $later $inst] ? [continue] : $inst}}]
  if {[llength $heads] != 1} {
    error "scan: synchronizer $group has [llength $heads] first stages"
  }
  set unit [lindex $heads 0]
  while {[llength $unit] < [llength $members]} {
    set tail [lindex $unit end]
    set next ""
    dict for {stage previous} $later {
      if {$previous eq $tail} { set next $stage }
    }
    if {$next eq ""} break
    lappend unit $next
  }
  if {[llength $unit] != [llength $members]} {
    error "scan: synchronizer $group is not a single chain of stages"
  }
  dict lappend domains [dict get $group_clock $group] $unit
  puts "scan: synchronizer $group kept in order, [llength $unit] stages"
}

# Centre of a unit in microns
proc unit_location {unit} {
  set x 0
  set y 0
  foreach inst $unit {
    lassign [$inst getLocation] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  return [list [expr {$x / [llength $unit] / 1000.0}] [expr {$y / [llength $unit] / 1000.0}]]
}

# Order units up one half of a region in bands and back down the other
proc serpentine {units} {
  set band 5.0
  set located [lmap unit $units {concat [unit_location $unit] [list $unit]}]
  set located [lsort -real -index 0 $located]
  set half [expr {[llength $located] / 2}]
  set ordered {}
  foreach part [list [lrange $located 0 [expr {$half - 1}]] [lrange $located $half end]] direction {up down} {
    set rows {}
    foreach item $part {
      dict lappend rows [expr {int([lindex $item 1] / $band)}] $item
    }
    set keys [lsort -integer [dict keys $rows]]
    if {$direction eq "down"} { set keys [lreverse $keys] }
    set flip 0
    foreach key $keys {
      set row [lsort -real -index 0 [dict get $rows $key]]
      if {$flip} { set row [lreverse $row] }
      foreach item $row { lappend ordered [lindex $item 2] }
      set flip [expr {!$flip}]
    }
  }
  return $ordered
}

# Split the core flops into stripes of equal length, west to east
set core_chains [expr {$scan_chains - 1}]
set units [lmap unit [dict get $domains core_clk] {concat [unit_location $unit] [list $unit]}]
set units [lsort -real -index 0 $units]
set total 0
foreach item $units { incr total [llength [lindex $item 2]] }
set chains {}
set stripe {}
set filled 0
set index 0
foreach item $units {
  lappend stripe [lindex $item 2]
  incr filled [llength [lindex $item 2]]
  if {$filled >= ($index + 1) * $total / double($core_chains) && $index < $core_chains - 1} {
    lappend chains [list core_clk $stripe]
    set stripe {}
    incr index
  }
}
lappend chains [list core_clk $stripe]
lappend chains [list hclk [dict get $domains hclk]]

# Get or make the net of a port
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# Remove cells that drive nothing, such as the tie that held a scan output
proc remove_dead_drivers {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs [$pin getNet] }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      set loads 0
      foreach pin [$input getITerms] {
        if {[$pin isInputSignal]} { incr loads }
      }
      if {$loads == 0 && [llength [$input getBTerms]] == 0} { remove_dead_drivers $input }
    }
  }
  odb::dbNet_destroy $net
}

# Stitch each chain from scan_in to scan_out through SI and QN
set chain 0
foreach entry $chains {
  lassign $entry clock chain_units
  set flops [concat {*}[serpentine $chain_units]]
  set previous [port_net "scan_in\[$chain\]"]
  set length 0.0
  set last_location ""
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
    set location [$inst getLocation]
    if {$last_location ne ""} {
      set length [expr {$length + (abs([lindex $location 0] - [lindex $last_location 0]) + abs([lindex $location 1] - [lindex $last_location 1])) / 1000.0}]
    }
    set last_location $location
  }
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$out_port getNet]
  $out_port connect $previous
  if {$old_net ne "NULL"} {
    remove_dead_drivers $old_net
  }
  puts [format "scan: chain %2d on %-8s %5d flops, %7.0f um, ends at %s" $chain $clock [llength $flops] $length [[lindex $flops end] getName]]
  incr chain
}

load_timing ss
estimate_parasitics -placement
check_constraints
report_slack

save_stage
