# Floorplan and scan check
source flow/common.tcl
load_stage
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  global failures
  puts "check: FAIL $message"
  incr failures
}

proc microns {value} { ord::dbu_to_microns $value }

set core [$block getCoreArea]
set die [$block getDieArea]

# Utilization and outline
puts "check: outline and utilization"
set cell_area 0.0
set macro_area 0.0
set cells {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![regexp {^FILLER} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    if {![regexp {^(DECAP|TAPCELL)} [$master getName]]} { lappend cells $inst }
  }
  if {![$inst isPlaced]} { fail "[$inst getName] is not placed" }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
set ratio [expr {double([$core dx]) / [$core dy]}]
puts [format "check: core %.1f x %.1f um, ratio %.2f, utilization %.1f%%" [microns [$core dx]] [microns [$core dy]] $ratio $utilization]
if {abs($ratio - $aspect_ratio) > 0.02} { fail [format "core ratio %.2f, not %.1f" $ratio $aspect_ratio] }
set starting_utilization 0.53
if {abs([microns [$core dx]] - 257.472) > 0.001 || abs([microns [$core dy]] - 160.920) > 0.001} {
  fail [format "core %.3f x %.3f um, not the outline fixed at RTL freeze" [microns [$core dx]] [microns [$core dy]]]
}
if {$utilization < 100 * $starting_utilization - 1} { fail [format "utilization %.1f%% under the starting %.0f%%" $utilization [expr {100 * $starting_utilization}]] }
if {$utilization > 70} { fail [format "utilization %.1f%% leaves no room for the tree and repair" $utilization] }

# Macros: the floorplan's instances, orientation, edges
puts "check: macros"
if {[llength $macros] != [llength $sram_instances] / 3} {
  fail "[llength $macros] macros, the floorplan has [expr {[llength $sram_instances] / 3}]"
}
foreach {label name master} $sram_instances {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "macro $label: no instance $name"
    continue
  }
  set box($label) [$inst getBBox]
  set orient($label) [$inst getOrient]
  if {[[$inst getMaster] getName] ne $master} { fail "macro $label is a [[$inst getMaster] getName]" }
  if {$orient($label) ni {R0 MY}} { fail "macro $label is in $orient($label), not R0 or MY" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "macro $label is not fixed" }
}
if {$orient(IN0) ne "MY" || [$box(IN0) xMin] != [$core xMin]} { fail "IN0 is not in MY flush west" }
if {$orient(EG) ne "R0" || [$core xMax] - [$box(EG) xMax] > [ord::microns_to_dbu 0.054]} { fail "EG is not in R0 flush east" }
foreach label {ST0 ST1 ST2 ST3 DF} { if {$orient($label) ne "MY"} { fail "$label is not in MY" } }
if {$orient(IN1) ne "R0"} { fail "IN1 is not in R0" }

# Keep-outs: no cell within the halo of a macro
puts "check: halos"
set halo [ord::microns_to_dbu $macro_halo]
set intruders 0
foreach inst $cells {
  set cell [$inst getBBox]
  foreach macro $macros {
    set mbox [$macro getBBox]
    if {[$cell xMax] > [$mbox xMin] - $halo && [$cell xMin] < [$mbox xMax] + $halo &&
        [$cell yMax] > [$mbox yMin] - $halo && [$cell yMin] < [$mbox yMax] + $halo} {
      if {$intruders < 5} { puts "check: [$inst getName] inside the halo of [$macro getName]" }
      incr intruders
    }
  }
}
if {$intruders > 0} { fail "$intruders cells inside macro halos" }

# Channels: a gap under the channel width between facing macros holds no cell
puts "check: channels"
set limit [ord::microns_to_dbu 15.0]
set labels [lsort -unique [lmap {label name master} $sram_instances {set label}]]
foreach label $labels {
  foreach other $labels {
    if {$label eq $other} continue
    set a $box($label)
    set b $box($other)
    set region ""
    if {[$b xMin] >= [$a xMax] && min([$a yMax], [$b yMax]) > max([$a yMin], [$b yMin])} {
      set region [list [$a xMax] [expr {max([$a yMin], [$b yMin])}] [$b xMin] [expr {min([$a yMax], [$b yMax])}]]
    } elseif {[$b yMin] >= [$a yMax] && min([$a xMax], [$b xMax]) > max([$a xMin], [$b xMin])} {
      set region [list [expr {max([$a xMin], [$b xMin])}] [$a yMax] [expr {min([$a xMax], [$b xMax])}] [$b yMin]]
    }
    if {$region eq ""} continue
    lassign $region x1 y1 x2 y2
    set width [expr {[$b xMin] >= [$a xMax] ? $x2 - $x1 : $y2 - $y1}]
    if {$width >= 2 * $limit} continue
    set occupants 0
    foreach inst $cells {
      set cell [$inst getBBox]
      if {[$cell xMax] > $x1 && [$cell xMin] < $x2 && [$cell yMax] > $y1 && [$cell yMin] < $y2} { incr occupants }
    }
    puts [format "check: channel %s-%s %.2f um wide holds %d cells" $label $other [microns $width] $occupants]
    if {$occupants > 0 && $width < $limit} {
      fail [format "channel %s-%s is %.2f um wide with cells in it" $label $other [microns $width]]
    }
  }
}

# Pins: side and layer of every port
puts "check: pins"
proc pin_side {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  return inside
}
proc pin_layer {bterm} {
  set bpin [lindex [$bterm getBPins] 0]
  return [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
}
set sides {
  {s_axis_*} west M6
  {m_axis_*} east M6
  {core_clk core_rst_n hclk hresetn h* cfg_irq} north *
  {scan_*} south *
  {test_mode} south *
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {[llength [$bterm getBPins]] == 0} {
    fail "port $name has no pin"
    continue
  }
  set expected ""
  foreach {patterns side layer} $sides {
    foreach pattern $patterns {
      if {$expected eq "" && [string match $pattern $name]} { set expected [list $side $layer] }
    }
  }
  if {$expected eq ""} {
    fail "port $name has no side in the floorplan"
    continue
  }
  lassign $expected side layer
  if {[pin_side $bterm] ne $side} { fail "port $name is on the [pin_side $bterm] edge, not $side" }
  if {![string match $layer [pin_layer $bterm]]} { fail "port $name is on [pin_layer $bterm], not $layer" }
  if {[scan [string range [pin_layer $bterm] 1 end] %d] > [string range [lindex $signal_layers 1] 1 end]} {
    fail "port $name is above [lindex $signal_layers 1]"
  }
}

# Routing layers of the flow, and of any signal wire already routed
puts "check: routing layers"
if {$signal_layers ne {M1 M7}} { fail "the flow routes signals on $signal_layers" }
set top [scan [string range [lindex $signal_layers 1] 1 end] %d]
set high_wires 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top} { incr high_wires; break }
  }
}
if {$high_wires > 0} { fail "$high_wires signal nets routed above [lindex $signal_layers 1]" }

# Scan: follow each chain from scan_in through SI and QN to scan_out
puts "check: scan chains"
proc loads_through_buffers {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^BUF} [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        } else {
          lappend found $iterm
        }
      }
      foreach bterm [$current getBTerms] { lappend found $bterm }
    }
    set nets $next
  }
  return $found
}
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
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
set stitched {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set expected [expr {$chain == $scan_chains - 1 ? "hclk" : "core_clk"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  set clocks {}
  while {1} {
    set next [lsearch -all -inline -regexp [lmap load [loads_through_buffers $net] {
      expr {[string match *dbBTerm* $load] ? "port [$load getName] $load" : "pin [[$load getMTerm] getName] $load"}
    }] {^(pin SI|port scan_out)}]
    if {[llength $next] != 1} {
      fail "chain $chain: [llength $next] scan loads after [expr {$last eq {} ? {scan_in} : [$last getName]}]"
      break
    }
    lassign [lindex $next 0] kind pin object
    if {$kind eq "port"} {
      if {$pin ne "scan_out\[$chain\]"} { fail "chain $chain ends at $pin" }
      break
    }
    set last [$object getInst]
    if {[dict exists $stitched $last]} {
      fail "chain $chain: [$last getName] is in two chains"
      break
    }
    dict set stitched $last $chain
    dict set clocks [clock_port [$last findITerm CLK]] 1
    set net [[$last findITerm QN] getNet]
    incr length
  }
  if {[dict keys $clocks] ne [list $expected]} { fail "chain $chain is clocked by [dict keys $clocks], not $expected" }
  if {$last ne "" && [regexp {^u_config\..*sync[^.]*\.stage_first} [string map {\\ {}} [$last getName]]]} {
    fail "chain $chain ends on the synchronizer first stage [$last getName]"
  }
  puts "check: chain $chain on [dict keys $clocks], $length flops"
}
set unscanned 0
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $stitched $inst]} { incr unscanned }
  if {[regexp {^DFF} [[$inst getMaster] getName]] && ![string match u_core_reset.* [$inst getName]]} {
    fail "[$inst getName] is not a scan flop"
  }
}
if {$unscanned > 0} { fail "$unscanned scan flops in no chain" }

# Supplies
puts "check: supplies"
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr unconnected }
  }
}
if {$unconnected > 0} { fail "$unconnected supply pins unconnected" }

if {$failures > 0} {
  puts "check: $failures failures"
  exit 1
}
puts "check: PASS"
