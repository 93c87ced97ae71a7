# Clock patch: the tree builder's delay buffers (delaybuf_*) ahead of the flops that launch failing
# setup paths are judged with their delay set to 0 at every loaded corner and taken out where
# setup gains and hold stays at or above a margin or no worse. Sourced by the repair stage, before
# routing, and by the ECO stage (CLOCK_PATCH=1).

# The cell of a path's start or end pin, or "" for a port
proc path_cell {pin} {
  set cell [get_cells -quiet -of_objects $pin]
  expr {$cell eq "" ? "" : [sta::sta_to_db_inst $cell]}
}
# The instance that drives a net, or ""
proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}
proc clock_delay_buffers {inst} {
  # The tree builder's delay buffers on a flop's clock path, up to the port
  set found {}
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [driver_inst $net]
    if {$driver eq ""} break
    if {[string match delaybuf_* [$driver getName]]} { lappend found $driver }
    set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return $found
}
proc zero_delays {buffers} {
  sta::remove_delay_slew_annotations
  foreach inst $buffers {
    foreach corner $::corners {
      set_assigned_delay -cell -corner $corner -from [get_pins [$inst getName]/A] -to [get_pins [$inst getName]/Y] 0
    }
  }
}
proc worst_hold {} {
  tcl::mathfunc::min {*}[lmap corner $::corners {sta::worst_slack -min -corner $corner}]
}
proc pick_delay_buffers {hold_margin} {
  set kept {}
  set tried {}
  set wns [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  set hold [worst_hold]
  for {set round 1} {$round <= 4} {incr round} {
    set candidates {}
    foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max 0.0] {
      set start [path_cell [get_property $path startpoint]]
      if {$start eq "" || [$start findITerm CLK] eq "NULL"} continue
      foreach inst [clock_delay_buffers $start] {
        if {![dict exists $tried $inst]} { dict set candidates $inst 1 }
      }
    }
    if {[dict size $candidates] == 0} break
    foreach inst [dict keys $candidates] {
      dict set tried $inst 1
      zero_delays [concat $kept [list $inst]]
      set wns_after [sta::worst_slack -max]
      set tns_after [sta::total_negative_slack -max]
      set hold_after [worst_hold]
      set keep [expr {$tns_after >= $tns && $hold_after >= min($hold, $hold_margin) &&
        ($wns_after > $wns + 0.5 || ($wns_after >= $wns - 0.05 && $tns_after > $tns + 1.0))}]
      puts [format "clock patch: round %d, %s at 0: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps, %s" $round \
        [$inst getName] $wns_after $tns_after $hold_after [expr {$keep ? "taken out" : "kept"}]]
      if {$keep} {
        lappend kept $inst
        set wns $wns_after
        set tns $tns_after
        set hold $hold_after
      }
    }
    zero_delays $kept
  }
  sta::remove_delay_slew_annotations
  return $kept
}
# Take a buffer out: its loads join the net that drives it. Returns that net's name.
proc bypass_buffer {inst} {
  set output [$inst findITerm Y]
  set in_net [[$inst findITerm A] getNet]
  set out_net [$output getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    $iterm disconnect
    $iterm connect $in_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  return [$in_net getName]
}
