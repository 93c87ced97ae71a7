# Utilization by floorplan region
source flow/common.tcl
load_stage
set block [ord::get_db_block]

# Macro edges and core edges in dbu
proc macro_box {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set core [$block getCoreArea]
lassign [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] west south east north
lassign [macro_box u_ingress.u_ingress_ram_hi.u_macro] - - ingress_east -
lassign [macro_box u_stack.u_stack_ram0.u_macro] north_row_west north_row_south - -
lassign [macro_box u_stack.u_defaults_ram.u_macro] - - north_row_east -
lassign [macro_box u_stack.u_stack_ram3.u_macro] - - south_row_east south_row_north
lassign [macro_box u_egress.u_egress_ram.u_macro] egress_west egress_south - egress_north

# Regions of the floorplan table, rebuilt from the placed macros
set regions [list \
  "ingress band" [list $west $south $north_row_west $north] \
  "north row" [list $north_row_west $north_row_south $north_row_east $north] \
  "south row" [list $north_row_west $south $south_row_east $south_row_north] \
  "centre band" [list $north_row_west $south_row_north $egress_west $north_row_south] \
  "south-east" [list $south_row_east $south $egress_west $south_row_north] \
  "north-east" [list $north_row_east $north_row_south $east $north] \
  "egress band" [list $egress_west $south $east $north_row_south] \
]

# Sum cell area by the region of each cell's centre, and free area by rows
puts "regions: summing cell area"
set areas {}
set rows {}
foreach {name region} $regions {
  dict set areas $name 0.0
  dict set rows $name 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach {name region} $regions {
    lassign $region x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      dict set areas $name [expr {[dict get $areas $name] + [$box getDX] * double([$box getDY])}]
      break
    }
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach {name region} $regions {
    lassign $region x1 y1 x2 y2
    set dx [expr {min([$box xMax], $x2) - max([$box xMin], $x1)}]
    set dy [expr {min([$box yMax], $y2) - max([$box yMin], $y1)}]
    if {$dx > 0 && $dy > 0} {
      dict set rows $name [expr {[dict get $rows $name] + $dx * double($dy)}]
    }
  }
}

# Print cell area over row area in each region
set scale [expr {pow([$block getDbUnitsPerMicron], 2)}]
puts [format "%-14s %10s %10s %8s" region "cells um2" "rows um2" utilization]
foreach {name region} $regions {
  set cells [expr {[dict get $areas $name] / $scale}]
  set free [expr {[dict get $rows $name] / $scale}]
  puts [format "%-14s %10.0f %10.0f %7.1f%%" $name $cells $free [expr {$free > 0 ? 100 * $cells / $free : 0}]]
}
