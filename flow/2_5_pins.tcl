# Pin placement
source flow/common.tcl
load_stage
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set pin_length 0.5
suppress_message PPL 70

# Supply strap spans on a layer, along x for vertical layers and y for horizontal ones
proc strap_spans {layer vertical} {
  set spans {}
  foreach name {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} continue
        if {$vertical} {
          lappend spans [list [ord::dbu_to_microns [$wire xMin]] [ord::dbu_to_microns [$wire xMax]]]
        } else {
          lappend spans [list [ord::dbu_to_microns [$wire yMin]] [ord::dbu_to_microns [$wire yMax]]]
        }
      }
    }
  }
  return $spans
}

# Tracks in a range that keep a pin clear of the straps
proc free_tracks {low high offset pitch width spans} {
  set clearance [expr {$width / 2 + 0.05}]
  set tracks {}
  set first [expr {int(ceil(($low - $offset) / $pitch))}]
  for {set k $first} {$offset + $k * $pitch <= $high} {incr k} {
    set position [expr {$offset + $k * $pitch}]
    set clear 1
    foreach span $spans {
      lassign $span from to
      if {$position + $clearance > $from && $position - $clearance < $to} {
        set clear 0
        break
      }
    }
    if {$clear} { lappend tracks $position }
  }
  return $tracks
}

# Spread pins in order over the free tracks of one edge
proc place_side {pins side layer low high} {
  global die_width die_height pin_length
  set vertical [expr {$side in {north south}}]
  if {$layer eq "M5"} {
    lassign {0.012 0.048 0.024} offset pitch width
  } else {
    lassign {0.016 0.064 0.032} offset pitch width
  }
  set tracks [free_tracks $low $high $offset $pitch $width [strap_spans $layer $vertical]]
  set count [llength $pins]
  if {[llength $tracks] < $count} {
    error "pins: $count pins on the $side edge, [llength $tracks] free $layer tracks"
  }
  set index 0
  foreach pin $pins {
    if {[[ord::get_db_block] findBTerm $pin] eq "NULL"} {
      error "pins: no port $pin"
    }
    set position [lindex $tracks [expr {int(($index + 0.5) * [llength $tracks] / $count)}]]
    switch $side {
      west { set location [list 0 $position]; set size [list $pin_length $width] }
      east { set location [list $die_width $position]; set size [list $pin_length $width] }
      north { set location [list $position $die_height]; set size [list $width $pin_length] }
      south { set location [list $position 0]; set size [list $width $pin_length] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
  puts [format "pins: %3d on the %s edge, %s, %.1f to %.1f um" $count $side $layer $low $high]
}

# Expand bus names into bit names
proc bits {name width} {
  set names {}
  for {set i 0} {$i < $width} {incr i} { lappend names "$name\[$i\]" }
  return $names
}

# Macro edges in microns
proc macro_box {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}
lassign [macro_box u_ingress.u_ingress_ram_lo.u_macro] - ingress_low - ingress_high
lassign [macro_box u_egress.u_egress_ram.u_macro] - egress_low - egress_high
lassign [macro_box u_stack.u_stack_ram1.u_macro] - - stack_east -
lassign [macro_box u_stack.u_defaults_ram.u_macro] defaults_west - defaults_east -

# Ingress west, across IN0 on M6
set ingress [concat [bits s_axis_tdata 256] s_axis_tuser s_axis_tlast s_axis_tvalid s_axis_tready]
place_side $ingress west M6 [expr {$ingress_low + 1}] [expr {$ingress_high - 1}]

# Egress east, across EG on M6
set egress [concat [bits m_axis_tdata 256] [bits m_axis_tid 2] [bits m_axis_tuser 7] m_axis_tlast m_axis_tvalid m_axis_tready]
place_side $egress east M6 [expr {$egress_low + 0.5}] [expr {$egress_high - 0.5}]

# Core clock and reset north, in the channel between ST1 and DF
place_side {core_clk core_rst_n} north M5 [expr {$stack_east + 5}] [expr {$defaults_west - 5}]

# Fabric clock, AHB and interrupt north, east of DF
set fabric [concat hclk hresetn hsel [bits haddr 12] [bits htrans 2] hwrite [bits hsize 3] hready \
  [bits hwdata 32] hreadyout hresp [bits hrdata 32] cfg_irq]
place_side $fabric north M5 [expr {$defaults_east + 2}] [expr {$die_width - 2}]

# Scan south, each chain's input beside its output
set scan {scan_en test_mode}
for {set i 0} {$i < $scan_chains} {incr i} {
  lappend scan "scan_in\[$i\]" "scan_out\[$i\]"
}
place_side $scan south M5 2 [expr {$die_width - 2}]

# Fail on any port left unplaced
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pins: [$bterm getName] is not placed"
  }
}

save_stage
