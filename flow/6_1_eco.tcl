# Routed timing ECO
source flow/common.tcl
load_stage
set ::clock_tree_built 1
load_timing {ss ff}
source flow/clock_patch.tcl
source flow/patch.tcl
set block [ord::get_db_block]
set eco_route_threads 6

# Extract the routed wires and read them at each corner. Extraction drops the router's patches
# (the metal it adds at via stacks for minimum area and enclosure: 177,738 on run 12's route, none
# left in its ECO database, which then gave 26,685 V1.M2.EN.2 markers and 33,692 minimum-area
# misses at sign-off), so only the child session below extracts, and this one never saves a
# database that went through extraction.
proc extract {name} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::build/$name.spef
  read_extracted $name
}
proc read_extracted {name} {
  foreach corner $::corners {
    read_spef -corner $corner $::build/$name.spef
  }
}
define_process_corner -ext_model_index 0 rc

# Threshold-voltage swaps for setup come first. The flavours of a cell share its outline and
# pins, so a swap leaves the routed wires as they are. The resizer picks the swaps in a session
# of its own (this script with ECO_STEP=vt_swaps), because its swaps dropped the detailed wires
# of the swapped cells' nets (444 nets opened in run 12); they are then made here by
# swapMaster, which keeps the wires.
proc footprint {name} {
  regsub {_ASAP7_75t_(L|SL|R)$} $name {} base
  return $base
}
set swap_list $build/reports/[expr {[info exists ::env(ECO_SWAPS)] ? $::env(ECO_SWAPS) : "6_1_vt_swaps"}].txt
if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "vt_swaps"} {
  extract [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : "6_1_eco_before"}]
  report_slack
  # The resizer's callbacks need the global router's state
  set_routing_layers -signal M2-M7 -clock M4-M7
  global_route -start_incremental
  set masters {}
  foreach inst [$block getInsts] { dict set masters $inst [$inst getMaster] }
  repair_timing -setup -sequence vt_swap -setup_margin 5 -skip_pin_swap -skip_gate_cloning \
    -skip_buffering -skip_buffer_removal -skip_last_gasp -repair_tns 100
  set out [open $swap_list w]
  foreach inst [$block getInsts] {
    if {![dict exists $masters $inst]} continue
    set was [[dict get $masters $inst] getName]
    set now [[$inst getMaster] getName]
    if {$was ne $now && [footprint $was] eq [footprint $now]} { puts $out "[$inst getName] $was $now" }
  }
  close $out
  puts "eco: Vt swaps written to $swap_list"
  exit
}

# Extract the database that the session reads (INPUT_DB) and pick the threshold-voltage swaps in
# a session of its own, then read its parasitics here
proc pick_vt_swaps {spef swaps} {
  set ::env(ECO_STEP) vt_swaps
  set ::env(ECO_SPEF) $spef
  set ::env(ECO_SWAPS) $swaps
  set list_path $::build/reports/$swaps.txt
  file delete $list_path
  set failed [catch {exec openroad -no_init -no_splash -exit -threads $::env(THREADS) $::env(PROJECT_ROOT)/flow/6_1_eco.tcl \
    << "" 2>@1} log]
  unset ::env(ECO_STEP) ::env(ECO_SPEF) ::env(ECO_SWAPS)
  if {$failed} { puts $log; error "eco: the Vt swap session failed" }
  if {![file exists $list_path]} { puts $log; error "eco: the Vt swap session wrote no list" }
  read_extracted $spef
  report_slack
  return $list_path
}
set swap_list [pick_vt_swaps 6_1_eco_before 6_1_vt_swaps]

# Worst setup and hold slack over the loaded corners
proc timing_met {} {
  set setup [tcl::mathfunc::min {*}[lmap corner $::corners {sta::worst_slack -max -corner $corner}]]
  set hold [tcl::mathfunc::min {*}[lmap corner $::corners {sta::worst_slack -min -corner $corner}]]
  expr {$setup >= 0 && $hold >= 0}
}

# Count the slew and load violations at the loaded corners
proc electrical_violations {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}

# Stop here when setup and hold are met at both corners with no slew or load violation
if {[timing_met] && [electrical_violations] == 0} {
  puts "eco: timing met, no change"
  save_stage
  exit
}

# Stop here too when detailed routing did not converge: the ECO's own routing pass would then
# route the whole die again. A few violations left by a converged route go into the ECO's pass.
set report_path $build/reports/5_2_route_drc.rpt
set violations [expr {[file exists $report_path] ? [regexp -all -line {^violation type} [read [open $report_path]]] : 0}]
if {$violations > 1000} {
  puts "eco: $violations routing violations left, no change"
  save_stage
  exit
}

# Threshold-voltage swaps, picked in their own session and made here
proc make_vt_swaps {list_path} {
  set block [ord::get_db_block]
  set swapped 0
  set list_file [open $list_path]
  foreach line [split [read $list_file] \n] {
    if {$line eq ""} continue
    lassign [split $line " "] name was now
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $was} { error "eco: cannot swap $line" }
    $inst swapMaster [[ord::get_db] findMaster $now]
    incr swapped
  }
  close $list_file
  set open_nets [nets_without_wires]
  if {$open_nets > 0} { error "eco: $open_nets nets lost their wires" }
  puts "eco: $swapped cells swapped to a faster Vt, every routed net keeps its wires"
  report_slack
}
# Swaps the resizer does not make, made here by swapMaster too and written to a report: scan
# flops one Vt faster at both ends of the paths that miss setup (the tools' don't-use list holds
# SDF*, so the resizer never picks a flop), then cells one Vt slower on the paths that miss hold,
# then the drivers of the pins over the slew limit one Vt faster. On run 18's route, the scan
# flops at the ends of its 23 failing setup paths went from -24.1 to -1.5 ps once SLVT, and RVT
# start flops took the worst hold miss at FF from -12.3 to -4.6 ps. A swap stays only if it
# improves what it is for and leaves the other check no worse than it was or than its margin.
set eco_hold_margin 5.0
set eco_setup_margin 10.0
# The master one Vt faster (R, L, SL) or slower, with Liberty loaded, or ""
proc vt_step {inst direction} {
  if {![regexp {^(.*_ASAP7_75t_)(L|SL|R)$} [[$inst getMaster] getName] -> base vt]} { return "" }
  set index [expr {[lsearch {R L SL} $vt] + ($direction eq "faster" ? 1 : -1)}]
  if {$index < 0 || $index > 2} { return "" }
  set name $base[lindex {R L SL} $index]
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL" || [llength [get_lib_cells -quiet */$name]] == 0} { return "" }
  return $master
}

# The worst setup (max) or hold (min) slack over a cell's signal pins, at every loaded corner
proc cell_slack {inst kind} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    set slack [get_property [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"] slack_$kind]
    if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# Swap and keep the swap only if the given check holds afterwards
proc try_swap {inst master reason condition} {
  set was [$inst getMaster]
  set setup [cell_slack $inst max]
  set hold [cell_slack $inst min]
  $inst swapMaster $master
  set setup_after [cell_slack $inst max]
  set hold_after [cell_slack $inst min]
  if {![expr $condition]} {
    $inst swapMaster $was
    return 0
  }
  puts $::eco_swaps "[$inst getName] [$was getName] [$master getName] $reason"
  return 1
}

# Setup that the flops leave: the clock buffers between a failing path's start flop and its clock
# gate one Vt faster, so that the flop launches earlier, and the leaf buffer of its end flop one
# Vt slower, so that the flop captures later; for hold, after the cells below, the other way
# round. Each swap moves every sink below that buffer, so it stays only if the worst slack that
# it is for rises, the total negative setup slack does not grow, and the other worst slack stays
# at or above its margin, or no worse than before.
proc clock_buffers {pin} {
  # The buffers on a flop's clock path, nearest first, up to a clock gate or the port
  set buffers {}
  set net [[[path_cell $pin] findITerm CLK] getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} break
    lappend buffers $driver
    set net [[$driver findITerm A] getNet]
  }
  return $buffers
}
proc gate_driven {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}
proc design_slack {} {
  list [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]
}
# One round: for setup the launch side one Vt faster and the capture side slower, for hold the
# other way round; the paths are those under 0 (setup) or under the hold margin
proc clock_round {kind} {
  set faster [expr {$kind eq "setup" ? "faster" : "slower"}]
  set slower [expr {$kind eq "setup" ? "slower" : "faster"}]
  set candidates {}
  set paths [expr {$kind eq "setup" ?
    [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0.0] :
    [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $::eco_hold_margin]}]
  foreach path $paths {
    set start [path_cell [get_property $path startpoint]]
    set end [path_cell [get_property $path endpoint]]
    if {$start ne "" && [string match SDFH* [[$start getMaster] getName]]} {
      # Only below a clock gate: the gate's own subtree
      set buffers [clock_buffers [get_property $path startpoint]]
      if {[llength $buffers] && [gate_driven [[[lindex $buffers end] findITerm A] getNet]]} {
        foreach buffer $buffers { lappend candidates [list $buffer $faster] }
      }
    }
    if {$end ne "" && [string match SDFH* [[$end getMaster] getName]]} {
      set buffers [clock_buffers [get_property $path endpoint]]
      if {[llength $buffers]} { lappend candidates [list [lindex $buffers 0] $slower] }
    }
  }
  set made 0
  foreach candidate [lsort -unique $candidates] {
    lassign $candidate inst direction
    set master [vt_step $inst $direction]
    if {$master eq ""} continue
    set was [$inst getMaster]
    lassign [design_slack] wns tns hold
    $inst swapMaster $master
    lassign [design_slack] wns_after tns_after hold_after
    if {$kind eq "setup"} {
      set keep [expr {$wns_after > $wns && $tns_after >= $tns && $hold_after >= min($hold, $::eco_hold_margin)}]
    } else {
      set keep [expr {$hold_after > $hold && $tns_after >= $tns && $wns_after >= min($wns, $::eco_setup_margin)}]
    }
    if {$keep} {
      puts $::eco_swaps "[$inst getName] [$was getName] [$master getName] $kind (clock)"
      incr made
    } else {
      $inst swapMaster $was
    }
  }
  return $made
}
proc slew_violators {} {
  utl::redirectStringBegin
  report_check_types -max_slew -violators
  set text [utl::redirectStringEnd]
  set pins [lsort -unique [regexp -all -inline -line {^\S+(?=\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\))} $text]]
  if {[llength $pins] == 0 && [sta::max_slew_violation_count] > 0} { error "eco: no slew violator read from the report" }
  return $pins
}
# The swaps, written to the swap report
# Setup: flops one Vt faster. The swap must improve the flop's own worst setup slack and keep its
# hold slack at or above the margin, or no worse than before. Returns the swaps made.
proc flop_rounds {} {
  set flop_swaps 0
  for {set round 1} {$round <= 4} {incr round} {
    set flops {}
    foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0.0] {
      foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
        set inst [path_cell $pin]
        if {$inst ne "" && [string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
      }
    }
    set made 0
    foreach inst [lsort -unique $flops] {
      set master [vt_step $inst faster]
      if {$master eq ""} continue
      incr made [try_swap $inst $master setup {$setup_after > $setup && $hold_after >= min($hold, $::eco_hold_margin)}]
    }
    incr flop_swaps $made
    puts "eco: setup round $round, $made flops one Vt faster"
    if {!$made} break
  }
  return $flop_swaps
}
# Hold: along each path that misses hold by the margin, its start flop, its cells and its end flop
# one Vt slower, until the path meets the margin. A swap must leave the cell's worst setup slack at
# or above the setup margin, or no worse than before. Returns the swaps made.
proc hold_rounds {} {
  set hold_swaps 0
  for {set round 1} {$round <= 6} {incr round} {
    set misses {}
    foreach path [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 -slack_max $::eco_hold_margin] {
      set cells {}
      foreach point [get_property $path points] {
        set inst [path_cell [get_property $point pin]]
        if {$inst ne "" && [lsearch -exact $cells $inst] < 0} { lappend cells $inst }
      }
      lappend misses [list [get_full_name [get_property $path endpoint]] $cells]
    }
    set made 0
    foreach miss $misses {
      lassign $miss endpoint cells
      foreach inst $cells {
        if {[get_property [sta::find_pin $endpoint] slack_min] >= $::eco_hold_margin} break
        set master [vt_step $inst slower]
        if {$master eq ""} continue
        incr made [try_swap $inst $master hold {$hold_after > $hold && $setup_after >= min($setup, $::eco_setup_margin)}]
      }
    }
    incr hold_swaps $made
    puts "eco: hold round $round, [llength $misses] paths under the margin, $made cells one Vt slower"
    if {!$made} break
  }
  return $hold_swaps
}
# Clock rounds of one kind until one makes no swap, at most six. Returns the swaps made.
proc clock_rounds {kind} {
  set clock_swaps 0
  for {set round 1} {$round <= 6} {incr round} {
    set made [clock_round $kind]
    incr clock_swaps $made
    puts "eco: $kind clock round $round, $made clock buffers swapped"
    if {!$made} break
  }
  return $clock_swaps
}
# The swaps, written to the swap report. The cell and clock rounds of each kind run again, up to
# three passes, while a pass makes a swap and the worst slack of that kind is under the margin:
# a clock swap moves whole subtrees and so opens paths to cell swaps, and on run 18's route the
# third hold clock round still made swaps.
proc swap_passes {} {
  set ::eco_swaps [open $::build/reports/6_1_eco_swaps.txt a]
  set flop_swaps 0
  set clock_swaps 0
  for {set pass 1} {$pass <= 3} {incr pass} {
    set flops [flop_rounds]
    set clocks [clock_rounds setup]
    incr flop_swaps $flops
    incr clock_swaps $clocks
    puts "eco: setup pass $pass, $flops flops and $clocks clock buffers swapped"
    report_slack
    if {$flops + $clocks == 0 || [sta::worst_slack -max] >= $::eco_setup_margin} break
  }

  set hold_swaps 0
  for {set pass 1} {$pass <= 3} {incr pass} {
    set cells [hold_rounds]
    set clocks [clock_rounds hold]
    incr hold_swaps $cells
    incr clock_swaps $clocks
    puts "eco: hold pass $pass, $cells cells and $clocks clock buffers swapped"
    report_slack
    if {$cells + $clocks == 0 || [sta::worst_slack -min] >= $::eco_hold_margin} break
  }

  # Slew: the driver of each pin over the limit one Vt faster, if its hold stays at or above the
  # margin, or no worse than before
  set slew_swaps 0
  foreach name [slew_violators] {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects [sta::find_pin $name]] -filter "direction==output"]
    if {[llength $driver] != 1} continue
    set inst [path_cell $driver]
    if {$inst eq ""} continue
    set master [vt_step $inst faster]
    if {$master eq ""} continue
    incr slew_swaps [try_swap $inst $master slew {$hold_after >= min($hold, $::eco_hold_margin)}]
  }
  close $::eco_swaps
  puts "eco: $flop_swaps flops faster for setup, $hold_swaps cells slower for hold, $clock_swaps clock buffers swapped,\
    $slew_swaps drivers faster for slew; [electrical_violations] slew and load violations left"
  report_slack
}
set report [open $build/reports/6_1_eco_swaps.txt w]
puts $report "# instance, master before, master after, reason (written by flow/6_1_eco.tcl)"
close $report

# Pins over the slew limit that sit at the far end of a long wire, which no Vt of the driver
# mends: on run 18's route, _078686_/B had 0.350 ns at SS, 73 um from its BUFx6f, and 0.318 ns
# with a BUFx24 in its place. With ECO_PATCH=1 each such net gets a buffer halfway between its
# driver and those pins, which then drives them, before any swap. Only the new buffers are
# placed, the other cells held, and only the changed nets lose their wires; a pin that the
# router then finds without access point has its net's wires taken off too, and the route runs
# again, up to three times. It is off by default: on run 18's route the router's first pass
# stopped on such a pin (DRT-1231, on a scan-enable net), and the second went from 75 violations
# to 17 in four iterations and kept 17 up to its last (the 60th), all shorts and end-of-line
# keep-outs between the two patched nets and wires that it kept.
set patch_pins {}
foreach name [slew_violators] {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects [sta::find_pin $name]] -filter "direction==output"]
  if {[llength $driver] != 1 || [path_cell $driver] eq ""} continue
  set inst [path_cell $driver]
  set was [$inst getMaster]
  while {[set master [vt_step $inst faster]] ne ""} { $inst swapMaster $master }
  if {[lsearch -exact [slew_violators] $name] >= 0} { lappend patch_pins $name }
  $inst swapMaster $was
}
puts "eco: [llength $patch_pins] pins over the slew limit with the driver at its fastest Vt"
# Clock patch (CLOCK_PATCH=1, off by default): the tree builder's delay buffers ahead of the flops
# that launch failing setup paths come out, and hold misses on paths from an input port get a
# buffer ahead of the flop. On run 24's route the tree builder had put three delay buffers
# (76 ps at SS) ahead of the gate clone of u_linear_layer.partial_held[1] alone, which launched
# every path then under 0. Each delay buffer on the clock path of a failing path's start flop is
# judged with its delay set to 0 at both corners, one at a time, in up to four rounds; it comes
# out if the worst setup slack rises by more than 0.5 ps, or stays and the total negative slack
# rises by more than 1 ps, with the total negative slack no worse and the worst hold slack at or
# above the hold margin, or no worse than before. Its loads then join the net that drives it.
# Endpoints on paths from an input port under the hold margin get buffers as in the port hold
# stage (port_hold_buffers in flow/patch.tcl). Only the new buffers are
# placed and only the changed nets are routed again, and the database is written and extracted
# before the swaps are picked. On run 24's route (trial run 25) it took out delaybuf_80 to 82 and
# delaybuf_35, which took setup at SS before the swaps from -77.7 to -37.2 ps with hold
# unchanged, and found no port path under the hold margin before the swaps. The patch's route then
# kept one short on M6, between the rerouted leaf net clknet_leaf_164_core_clk and net23512, at the
# same place through three routes of 60 iterations, with the wires of both nets taken off before
# each, so the patch is off by default.
if {[info exists ::env(CLOCK_PATCH)] && $::env(CLOCK_PATCH)} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  global_route -start_incremental
  set changed_names {}
  set removed {}
  foreach inst [pick_delay_buffers $eco_hold_margin] {
    lappend removed [$inst getName]
    lappend changed_names [bypass_buffer $inst]
  }
  puts "eco: [llength $removed] delay buffers taken out of the clock tree: [join $removed {, }]"
  report_slack
  lassign [port_hold_buffers $eco_hold_margin $eco_hold_margin] new_buffers port_names
  lappend changed_names {*}$port_names
  if {[llength $changed_names]} {
    set changed_nets {}
    foreach name [lsort -unique $changed_names] {
      set net [$block findNet $name]
      if {$net ne "NULL"} { lappend changed_nets $net }
    }
    finish_patch $new_buffers $changed_nets "clock patch"
    set ::env(INPUT_DB) $build/$::env(STAGE).odb
    set swap_list [pick_vt_swaps 6_1_eco_clock 6_1_vt_swaps_clock]
  } else {
    global_route -end_incremental -allow_congestion
  }
}

if {[llength $patch_pins] && [info exists ::env(ECO_PATCH)] && $::env(ECO_PATCH)} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  global_route -start_incremental
  set by_net {}
  foreach name $patch_pins {
    set iterm [db_pin [sta::find_pin $name]]
    dict lappend by_net [[$iterm getNet] getName] $iterm
  }
  set index 0
  set changed_nets {}
  set new_buffers {}
  dict for {net_name iterms} $by_net {
    set net [$block findNet $net_name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { error "eco: no driver on $net_name" }
    lassign [$driver getAvgXY] - dx dy
    set xs [lmap iterm $iterms {lindex [$iterm getAvgXY] 1}]
    set ys [lmap iterm $iterms {lindex [$iterm getAvgXY] 2}]
    set x [expr {($dx + [tcl::mathop::+ {*}$xs] / double([llength $xs])) / 2.0}]
    set y [expr {($dy + [tcl::mathop::+ {*}$ys] / double([llength $ys])) / 2.0}]
    set loads [lmap iterm $iterms {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL -net $net_name -load_pins $loads \
      -location [list [ord::dbu_to_microns [expr {round($x)}]] [ord::dbu_to_microns [expr {round($y)}]]] \
      -buffer_name eco_slew_$index -net_name eco_slew_net_$index
    puts [format "eco: %s: buffer eco_slew_%d at (%.1f, %.1f) um for %s" $net_name $index \
      [ord::dbu_to_microns [expr {round($x)}]] [ord::dbu_to_microns [expr {round($y)}]] [join $loads {, }]]
    # insert_buffer may add a number to the names that it is given: find the new net and buffer
    # from a load
    set new_net [[lindex $iterms 0] getNet]
    foreach iterm [$new_net getITerms] {
      if {[$iterm isOutputSignal]} { dict set new_buffers [$iterm getInst] 1 }
    }
    lappend changed_nets $net $new_net
    incr index
  }
  if {[dict size $new_buffers] != $index} { error "eco: [dict size $new_buffers] new buffers found for $index nets" }
  finish_patch $new_buffers $changed_nets "slew patch"

  # Extract the patched route and pick the resizer's swaps on it
  set ::env(INPUT_DB) $build/$::env(STAGE).odb
  set swap_list [pick_vt_swaps 6_1_eco_patched 6_1_vt_swaps_patched]
}
make_vt_swaps $swap_list
swap_passes

# The rest needs new and resized cells and a new detailed route: slew and load, setup, then hold.
# It runs only with ECO_REROUTE=1. On run 14's route it took the pins over the slew limit at SS
# from 129 to 17 and kept hold, but the new route cost the setup that the repairs had gained:
# -32.6 ps at sign-off against the swaps' -23.5 ps (run 17). Without it the stage stops here and
# leaves what the swaps left to sign-off.
if {!([info exists ::env(ECO_REROUTE)] && $::env(ECO_REROUTE))} {
  puts "eco: no rerouting ECO; [electrical_violations] slew and load violations left"
  save_stage
  exit
}
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
# Each cell's master, place and the nets on its pins, to find what the repairs change
proc pin_nets {inst} {
  lmap iterm [$inst getITerms] {
    set net [$iterm getNet]
    expr {$net eq "NULL" || [$net isSpecial] ? "" : [$net getName]}
  }
}
set cells {}
foreach inst [$block getInsts] {
  dict set cells $inst [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [pin_nets $inst]]
}

# Tie nets are split after the tree, in the repair stage, one tie cell a load.

# Slew and load. The nets under case analysis are freed for it, since repair_design passes over
# them: in run 14 the scan enable's leaves to the clock gates' SE pins (up to 80 loads on one
# buffer over 132 um) were 95 of the 129 pins over the slew limit at SS. New nets have no
# parasitics until they are routed and extracted, so the margins allow for their wires.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en test_mode}]
puts "eco: [electrical_violations] slew and load violations left after repair_design"

# Then setup with new and resized cells and a margin for the reroute, then hold with scan_en
# free for the shift paths.
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization 80
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 5 -max_utilization 80
set_case_analysis 0 [get_ports scan_en]
report_slack

# Hold the cells that did not change while the new and resized ones are legalized
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $cells $inst] || [$inst getPlacementStatus] ne "PLACED"} continue
  set was [dict get $cells $inst]
  if {[footprint [lindex $was 0]] eq [footprint [[$inst getMaster] getName]] && [lindex $was 1] eq [$inst getLocation]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Drop the detailed wires of every net on a new, resized or moved cell, and of every net that a
# cell's pin joined or left (buffers removed, loads moved to a copy or a new buffer, pins
# swapped), since the old wires would still reach pins that left the net. A Vt swap keeps the
# outline and pins, so its nets keep their wires: counted as touched, the flip-flops' clock and
# scan enable nets went too, and the router counted 1.8 million violations in its first pass.
set touched {}
set changed {}
set added 0
set rewired 0
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [pin_nets $inst]]
  set new_nets [lindex $now 3]
  set names $new_nets
  if {[dict exists $cells $inst]} {
    lassign [dict get $cells $inst] was_master was_location was_orient old_nets
    if {[footprint $was_master] eq [footprint [lindex $now 0]] && $was_location eq [lindex $now 1] \
      && $was_orient eq [lindex $now 2]} {
      # Same outline and place: only the nets whose pin changed
      if {$old_nets eq $new_nets} continue
      incr rewired
      set names {}
      foreach old_name $old_nets new_name $new_nets {
        if {$old_name ne $new_name} { lappend names $old_name $new_name }
      }
    } else {
      lappend changed $inst
      lappend names {*}$old_nets
    }
  } else {
    incr added
    lappend changed $inst
  }
  foreach name $names {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net ne "NULL"} { dict set touched $net 1 }
  }
}

set largest 0
foreach net [dict keys $touched] { set largest [expr {max($largest, [llength [$net getITerms]])}] }
puts "eco: $added cells added, [llength $changed] new, resized or moved, $rewired rewired;\
  [dict size $touched] nets on them (the largest with $largest pins)"
global_route -end_incremental -allow_congestion

# Route the die again from the global routes: every signal and clock net loses its detailed
# wires and keeps its guides, the touched ones from the incremental global route above. Routing
# only the touched nets did not converge: with the other nets' wires kept and their guides
# cleared, the router cannot move them, and on run 14's route two such passes left 35 and 36
# violations on the same net pairs, 28 of them in the band between the macro rows (runs 15 and
# 16). The full route of run 14 converged to none in seven iterations.
set destroyed 0
set unguided 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
    if {$unguided < 5} { puts "eco: [$net getName] has no global route" }
    incr unguided
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
if {$unguided > 0} { error "eco: $unguided nets have no global route" }
puts "eco: detailed wires taken off $destroyed nets, every net keeps its global route"
set_thread_count $eco_route_threads
detailed_route -output_drc $build/reports/6_1_eco_drc.rpt -drc_report_iter_step 5 -verbose 1
set_thread_count $::env(THREADS)
check_antennas -report_file $build/reports/6_1_eco_antennas.txt
set violations 0
if {[file exists $build/reports/6_1_eco_drc.rpt]} {
  set report [open $build/reports/6_1_eco_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $report]]
  close $report
}
puts "eco: $violations routing violations left"
save_stage

# Extract the new route, and swap Vt again where setup misses on its wires
set ::env(INPUT_DB) $build/$::env(STAGE).odb
set swap_list [pick_vt_swaps 6_1_eco_after 6_1_vt_swaps_after]
puts "eco: [electrical_violations] slew and load violations left on the rerouted wires"
if {![timing_met]} {
  make_vt_swaps $swap_list
  save_stage
}
