# Routed patches: new buffers placed with every other cell held, only the changed nets routed
# again. Sourced by the ECO stage (flow/6_1_eco.tcl) and the port hold stage (flow/6_2_hold.tcl),
# which set ::eco_route_threads; reports are named after the stage.

# Signal nets with more than one pin and no wires
proc nets_without_wires {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr count }
  }
  return $count
}

proc db_pin {pin} {
  [sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm [get_property $pin lib_pin_name]
}
proc take_wires_off {net reason} {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  puts "eco: wires of [$net getName] taken off, $reason"
}
# Route the nets that lost their wires. A pin that the router then finds without access point
# (DRT-1231, on nets that were not touched) has its net's wires taken off too, and so do both
# nets of each violation that the router leaves, and the route runs again, up to four times. In
# trial run 25 the clock patch's short came back at the same place after each new route of both
# nets, which keep their global routes.
proc route_patch {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  set report_path $::build/reports/$::env(STAGE)_patch_drc.rpt
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    file delete $report_path
    set_thread_count $::eco_route_threads
    utl::redirectStringBegin
    set failed [catch {detailed_route -output_drc $report_path -drc_report_iter_step 5 -verbose 1} message]
    set text [utl::redirectStringEnd]
    set_thread_count $::env(THREADS)
    puts $text
    if {$failed} {
      set pins [regexp -all -inline -line {Pin (\S+) does not have access point} $text]
      if {![llength $pins]} { error "eco: detailed route of the patch failed: $message" }
      foreach {- name} $pins {
        set slash [string last / $name]
        set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} { error "eco: no instance for $name" }
        take_wires_off [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet] \
          "route attempt $attempt stopped at $name"
      }
      continue
    }
    if {![file exists $report_path]} { return }
    set report [open $report_path]
    set text [read $report]
    close $report
    set violations [regexp -all -line {^violation type} $text]
    if {$violations == 0} { return }
    set names [lsort -unique [regexp -all -inline {net:\S+} $text]]
    if {![llength $names]} { error "eco: $violations routing violations left on no net" }
    foreach name $names {
      set net [$block findNet [string range $name 4 end]]
      if {$net eq "NULL"} { error "eco: no net [string range $name 4 end] in the routing report" }
      take_wires_off $net "route attempt $attempt left $violations violations on it"
    }
  }
  error "eco: detailed route of the patch did not end clean in four attempts"
}
# Finish a patch: place the new buffers with every other cell held, route the changed nets, fail
# on any routing violation, antenna report or net left without wires, and save the stage.
proc finish_patch {new_buffers changed_nets label} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_buffers $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
  global_route -end_incremental -allow_congestion
  route_patch $changed_nets
  check_antennas -report_file $::build/reports/$::env(STAGE)_patch_antennas.txt
  set violations 0
  if {[file exists $::build/reports/$::env(STAGE)_patch_drc.rpt]} {
    set report [open $::build/reports/$::env(STAGE)_patch_drc.rpt]
    set violations [regexp -all -line {^violation type} [read $report]]
    close $report
  }
  if {$violations > 0} { error "eco: $violations routing violations left by the $label" }
  set unrouted [nets_without_wires]
  if {$unrouted > 0} { error "eco: $unrouted nets without wires after the $label" }
  puts "eco: $label routed with no violation, [llength $changed_nets] nets routed again, every net routed"
  save_stage
}
proc port_hold_misses {margin} {
  # Endpoints under the hold margin on paths from an input port, at any loaded corner
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $margin] {
    # path_cell (flow/clock_patch.tcl) returns an instance for a port too, so ask the pin
    if {![[get_property $path startpoint] is_top_level_port]} continue
    dict set endpoints [get_full_name [get_property $path endpoint]] 1
  }
  dict keys $endpoints
}
proc endpoint_hold {name} {
  set pin [sta::find_pin $name]
  tcl::mathfunc::min {*}[lmap corner $::corners {
    set path [find_timing_paths -path_delay min -corner $corner -to $pin]
    expr {$path eq "" ? 1e30 : [get_property $path slack]}
  }]
}

# A path from an input port has only the port's buffer to slow down, so Vt swaps cannot mend its
# hold: each endpoint on such a path under the slack given (select) gets an RVT buffer at its pin,
# up to the number given (most, three unless given), until its slack without the new wires
# reaches the margin. Needs global_route -start_incremental first. Returns the new buffers (a
# dict) and the names of the changed nets.
proc port_hold_buffers {select margin {most 3}} {
  set new_buffers {}
  set changed_names {}
  set index 0
  foreach name [port_hold_misses $select] {
    set iterm [db_pin [sta::find_pin $name]]
    for {set added 0} {$added < $most && [endpoint_hold $name] < $margin} {incr added} {
      lassign [$iterm getAvgXY] - x y
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [[$iterm getNet] getName] -load_pins [list $name] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_hold_$index -net_name eco_hold_net_$index
      set buffer [driver_inst [$iterm getNet]]
      dict set new_buffers $buffer 1
      lappend changed_names [[$iterm getNet] getName] [[[$buffer findITerm A] getNet] getName]
      puts [format "eco: %s: hold buffer %s, slack without its wires %.1f ps" $name [$buffer getName] [endpoint_hold $name]]
      incr index
    }
  }
  list $new_buffers [lsort -unique $changed_names]
}
