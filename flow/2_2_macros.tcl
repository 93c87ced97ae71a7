# Macro placement
source flow/common.tcl
load_stage
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]
set site_width 0.054
set row_height 0.27

# Find each SRAM by instance name and master
foreach {label name master} $sram_instances {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "macro $label: no instance $name"
  }
  if {[[$inst getMaster] getName] ne $master} {
    error "macro $label: $name is a [[$inst getMaster] getName], not a $master"
  }
  set macro($label) $inst
  set width($label) [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  set height($label) [ord::dbu_to_microns [[$inst getMaster] getHeight]]
}
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { incr count }
}
if {$count != [llength $sram_instances] / 3} {
  error "the design has $count macros, the floorplan places [expr {[llength $sram_instances] / 3}]"
}

# Snap to the site grid in x and the row grid in y
proc snap_x {x {up 1}} {
  set step [expr {$x / 0.054}]
  return [expr {($up ? ceil($step - 1e-6) : floor($step + 1e-6)) * 0.054}]
}
proc snap_y {y {up 1}} {
  set step [expr {$y / 0.27}]
  return [expr {($up ? ceil($step - 1e-6) : floor($step + 1e-6)) * 0.27}]
}

# Ingress band: IN0 flush west, the dispatcher channel, IN1
set middle_y [snap_y [expr {($core_height - $height(IN0)) / 2}] 0]
set position(IN0) [list 0 $middle_y MY]
set position(IN1) [list [snap_x [expr {$width(IN0) + $channel_width}]] $middle_y R0]

# North row flush north. Every stack SRAM faces its pins east, so that each channel carries the
# pins of one SRAM and ST1 and DF face the logic beyond them. Facing pairs overflowed the
# channel mouths at global route.
set row_start 52.0
set north_y [snap_y [expr {$core_height - $height(ST0)}] 0]
set position(ST0) [list [snap_x $row_start] $north_y MY]
set position(ST1) [list [snap_x [expr {[lindex $position(ST0) 0] + $width(ST0) + $channel_width}]] $north_y MY]
set position(DF) [list [snap_x [expr {[lindex $position(ST1) 0] + $width(ST1) + $channel_width}]] $north_y MY]

# South row flush south
set position(ST2) [list [snap_x $row_start] 0 MY]
set position(ST3) [list [snap_x [expr {[lindex $position(ST2) 0] + $width(ST2) + $channel_width}]] 0 MY]

# Egress buffer flush east, pins facing the formatter
set position(EG) [list [snap_x [expr {$core_width - $width(EG)}] 0] \
  [snap_y [expr {($core_height - $height(EG)) / 2}] 0] R0]

# Find the M4 track grid and the height of each SRAM's first M4 signal pin centre
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] track_origin - track_pitch
proc pin_centre {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M4"} { return [expr {([$box yMin] + [$box yMax]) / 2}] }
      }
    }
  }
  error "macro [$master getName] has no M4 signal pin"
}

# Place and fix each macro. fakeram7_64x256 has a pin on every M4 track of its edge, so its
# pins must lie on the tracks or the router finds no way in (DRT-0255). Each macro therefore
# steps down its row grid (up on the south edge) until they do, which the row height and the
# track pitch allow within 2.16 um.
foreach {label name master} $sram_instances {
  lassign $position($label) x y orient
  set inst $macro($label)
  set centre [pin_centre [$inst getMaster]]
  set step [expr {$y == 0 ? $row_height : -$row_height}]
  for {set tries 0} {$tries < 8} {incr tries} {
    set bottom [ord::microns_to_dbu [expr {$core_y + $y}]]
    if {($bottom + $centre - $track_origin) % $track_pitch == 0} break
    set y [expr {$y + $step}]
  }
  if {$tries == 8} {
    error "macro $label: no row position puts its M4 pins on the tracks"
  }
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu [expr {$core_x + $x}]] $bottom
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %-3s %-40s %s at (%.3f %.3f) to (%.3f %.3f)" $label $name $orient \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# Check each macro lies in the core and overlaps no other
set labels [dict keys [dict create {*}[concat {*}[lmap {label name master} $sram_instances {list $label 1}]]]]
foreach label $labels {
  set box [$macro($label) getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro $label leaves the core"
  }
  foreach other $labels {
    if {$other eq $label} continue
    set box2 [$macro($other) getBBox]
    if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
      error "macros $label and $other overlap"
    }
  }
}

# Block gaps narrower than a channel, between macros and towards the core edge
set gap_limit [ord::microns_to_dbu $channel_width]
set gaps {}
foreach label $labels {
  set box [$macro($label) getBBox]
  foreach other $labels {
    if {$other eq $label} continue
    set box2 [$macro($other) getBBox]
    set east_gap [expr {[$box2 xMin] - [$box xMax]}]
    set north_gap [expr {[$box2 yMin] - [$box yMax]}]
    set y_low [expr {max([$box yMin], [$box2 yMin])}]
    set y_high [expr {min([$box yMax], [$box2 yMax])}]
    set x_low [expr {max([$box xMin], [$box2 xMin])}]
    set x_high [expr {min([$box xMax], [$box2 xMax])}]
    if {$east_gap > 0 && $east_gap < $gap_limit && $y_high > $y_low} {
      lappend gaps [list "$label-$other" [$box xMax] $y_low [$box2 xMin] $y_high]
    }
    if {$north_gap > 0 && $north_gap < $gap_limit && $x_high > $x_low} {
      lappend gaps [list "$label-$other" $x_low [$box yMax] $x_high [$box2 yMin]]
    }
  }
  if {[$box xMin] > [$core xMin] && [$box xMin] - [$core xMin] < $gap_limit} {
    lappend gaps [list "$label-west" [$core xMin] [$box yMin] [$box xMin] [$box yMax]]
  }
  if {[$box xMax] < [$core xMax] && [$core xMax] - [$box xMax] < $gap_limit} {
    lappend gaps [list "$label-east" [$box xMax] [$box yMin] [$core xMax] [$box yMax]]
  }
  if {[$box yMin] > [$core yMin] && [$box yMin] - [$core yMin] < $gap_limit} {
    lappend gaps [list "$label-south" [$box xMin] [$core yMin] [$box xMax] [$box yMin]]
  }
  if {[$box yMax] < [$core yMax] && [$core yMax] - [$box yMax] < $gap_limit} {
    lappend gaps [list "$label-north" [$box xMin] [$box yMax] [$box xMax] [$core yMax]]
  }
}
foreach gap $gaps {
  lassign $gap name x1 y1 x2 y2
  set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
  $blockage setSoft
  puts [format "macro gap %-10s %.3f um wide, soft blockage" $name \
    [ord::dbu_to_microns [expr {min($x2 - $x1, $y2 - $y1)}]]]
}

save_stage
