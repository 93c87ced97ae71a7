# Register cloning procedures, shared by the cloning stage and the clock-tree stage

# Sinks kept free for the scan input: one ahead of stitching; none once the chains are stitched,
# when the next flop's scan input is among the sinks and the copies join the chain
set scan_reserve 1

# Sinks of a net: input pins reached through buffers and inverters, each with its inversion parity.
# ASAP7 flops have QN only, so a register's loads mostly sit behind an inverter.
proc transparent {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}
proc tree {net parity} {
  set cells {}
  set sinks {}
  set ports [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set output [output_iterm $inst]
    if {[transparent $inst] && $output ne "" && [$output getNet] ne "NULL"} {
      set inverts [string match INV* [[$inst getMaster] getName]]
      lassign [tree [$output getNet] [expr {$parity ^ $inverts}]] below_cells below_sinks below_ports
      lappend cells $inst {*}$below_cells
      lappend sinks {*}$below_sinks
      incr ports $below_ports
    } else {
      lappend sinks [list $iterm $parity]
    }
  }
  return [list $cells $sinks $ports]
}

# Location of a pin's instance centre in dbu
proc sink_location {sink} {
  set box [[[lindex $sink 0] getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Split sinks into a number of groups by recursive bisection along the wider span
proc split_sinks {sinks groups} {
  if {$groups <= 1} { return [list $sinks] }
  set located [lmap sink $sinks {concat [sink_location $sink] [list $sink]}]
  set xs [lmap item $located {lindex $item 0}]
  set ys [lmap item $located {lindex $item 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set located [lsort -integer -index $axis $located]
  set low_groups [expr {$groups / 2}]
  set cut [expr {int(round(double([llength $located]) * $low_groups / $groups))}]
  set low [lmap item [lrange $located 0 [expr {$cut - 1}]] {lindex $item 2}]
  set high [lmap item [lrange $located $cut end] {lindex $item 2}]
  concat [split_sinks $low $low_groups] [split_sinks $high [expr {$groups - $low_groups}]]
}

# Worst setup slack at a pin, in ps
proc pin_slack {inst pin} {
  set slack [get_property [sta::find_pin "[$inst getName]/$pin"] slack_max]
  expr {$slack eq "INF" ? 1e9 : $slack}
}

# Find candidates: registers of the lanes, the linear layer and the round sequencer that
# drive more than the limit, or, in the first pass only, lie on a failing path with more than
# the failing fanout, with scan_reserve sinks kept free for the scan input. A failing
# register's sinks go in groups of half the failing fanout, which kept total slack at global
# placement where groups of the full fanout lost it.
proc survey {pass} {
  set candidates {}
  set surveyed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {![regexp $::clone_units [string map {\\ {}} [$inst getName]]]} continue
    incr surveyed
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} continue
    lassign [tree [$output getNet] 0] cells sinks ports
    set count [llength $sinks]
    if {$count <= $::failing_fanout} continue
    set launch [pin_slack $inst QN]
    if {$count + $::scan_reserve > $::fanout_limit} {
      set groups [expr {int(ceil(double($count) / ($::fanout_limit - 1)))}]
    } elseif {$launch < 0 && $pass == 1} {
      set groups [expr {int(ceil(double($count) / ($::failing_fanout / 2)))}]
    } else {
      continue
    }
    if {$ports > 0} {
      puts "clone: [$inst getName] drives a port, left alone"
      continue
    }
    lappend candidates [list $inst $count $groups $launch [pin_slack $inst D]]
  }
  puts "clone: pass $pass, $surveyed registers surveyed, [llength $candidates] to clone"
  return $candidates
}

# Drive a group of sinks from a register output: an inverter for the sinks that took the
# inverted output, a buffer for more than two others, sized by the load, at the group's centre
proc drive_group {net sinks x y name} {
  set block [ord::get_db_block]
  foreach parity {0 1} kind {buffer inverter} cell {BUF INV} {
    set group [lmap sink $sinks {expr {[lindex $sink 1] == $parity ? [lindex $sink 0] : [continue]}}]
    if {[llength $group] == 0} continue
    if {$parity == 0 && [llength $group] <= 2} {
      foreach iterm $group { $iterm connect $net }
      continue
    }
    set size [expr {[llength $group] > 8 ? "x4" : "x2"}]
    # A register cloned again keeps the names of its earlier groups' drivers
    set driver_name "${name}_$kind"
    for {set k 1} {[$block findInst $driver_name] ne "NULL" || [$block findNet "${driver_name}_out"] ne "NULL"} {incr k} {
      set driver_name "${name}_${kind}_$k"
    }
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster ${cell}${size}_ASAP7_75t_L] $driver_name]
    [$driver findITerm A] connect $net
    set driven [odb::dbNet_create $block "${driver_name}_out"]
    [$driver findITerm Y] connect $driven
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    foreach iterm $group { $iterm connect $driven }
  }
}

# Rebuild each candidate's fanout: drop its buffer tree, split the sinks by location and give
# each group its own copy of the register. The group nearest the register stays on it. Each
# copy goes to the centre of its group, or halfway between the driver of its data input and
# its group where the data input has less than 150 ps of slack, so that the data net does
# not run long.
# A copy's data input loads the register or gate that drives it, which can take that one
# over the limit in turn, so the survey is repeated until no register is over.
# Pass 1 also takes registers on failing paths; later passes only those over the limit.
proc clone_registers {first_pass} {
  set ::families {}
  set ::removed 0
  set block [ord::get_db_block]
  for {set pass $first_pass} {$pass <= 4} {incr pass} {
    if {$pass > 1} { estimate_parasitics -placement }
    set candidates [survey $pass]
    if {[llength $candidates] == 0} break
    foreach candidate $candidates {
      lassign $candidate inst count groups launch capture
      set name [$inst getName]
      # A register cloned before keeps its name; new copies take the next free numbers
      set base [regsub {\$clone[0-9]+$} $name {}]
      set next 1
      set output_net [[$inst findITerm QN] getNet]
      lassign [tree $output_net 0] cells sinks
      foreach sink $sinks {
        [lindex $sink 0] disconnect
      }
      # Once the chains are stitched, the next flop's scan input is set apart: the copies join
      # the chain behind the register, and the last of them drives it
      set scan_sinks {}
      if {$::scan_reserve == 0} {
        set functional {}
        foreach sink $sinks {
          lassign $sink iterm parity
          if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            if {$parity != 0} { error "clone: $name reaches a scan input through an inversion" }
            lappend scan_sinks $iterm
          } else {
            lappend functional $sink
          }
        }
        if {[llength $scan_sinks] != 1} { error "clone: $name drives [llength $scan_sinks] scan inputs, not one" }
        set sinks $functional
      }
      foreach cell $cells {
        set net [[output_iterm $cell] getNet]
        odb::dbInst_destroy $cell
        if {$net ne "NULL" && $net ne $output_net} { odb::dbNet_destroy $net }
        incr ::removed
      }

      # Find the data input's driver
      lassign [$inst getLocation] home_x home_y
      set source_x $home_x
      set source_y $home_y
      set data_net [[$inst findITerm D] getNet]
      if {$data_net ne "NULL"} {
        foreach iterm [$data_net getITerms] {
          if {[$iterm isOutputSignal]} { lassign [[$iterm getInst] getLocation] source_x source_y }
        }
      }

      set parts {}
      foreach part [split_sinks $sinks $groups] {
        set x 0
        set y 0
        foreach sink $part {
          lassign [sink_location $sink] sx sy
          incr x $sx
          incr y $sy
        }
        set x [expr {$x / [llength $part]}]
        set y [expr {$y / [llength $part]}]
        lappend parts [list [expr {abs($x - $home_x) + abs($y - $home_y)}] $x $y $part]
      }
      set parts [lsort -integer -index 0 $parts]

      set members {}
      set index 0
      foreach part $parts {
        lassign $part - x y part_sinks
        if {$index == 0} {
          set driver $inst
          set net $output_net
        } else {
          # Name the copy <register>$clone<n>, which the rtl check reads as the name of its register.
          while {[$block findInst "${base}\$clone$next"] ne "NULL"} { incr next }
          set driver [odb::dbInst_create $block [$inst getMaster] "${base}\$clone$next"]
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
              [$driver findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
            }
          }
          set net [odb::dbNet_create $block "${base}_clone${next}_q"]
          [$driver findITerm QN] connect $net
        }
        if {$capture >= 150} {
          $driver setLocation $x $y
        } else {
          $driver setLocation [expr {($x + $source_x) / 2}] [expr {($y + $source_y) / 2}]
        }
        $driver setPlacementStatus PLACED
        drive_group $net $part_sinks $x $y "${name}_fanout$index"
        lappend members $driver
        incr index
      }
      if {[llength $scan_sinks]} {
        set previous $output_net
        foreach member [lrange $members 1 end] {
          set si [$member findITerm SI]
          $si disconnect
          $si connect $previous
          set previous [[$member findITerm QN] getNet]
        }
        [lindex $scan_sinks 0] connect $previous
      }
      dict set ::families $name [list $members $candidate]
    }
  }
}

# Write the table of the registers cloned by the last clone_registers: sinks before, copies, and the
# worst setup slack at SS before and after at the output (launch) and the data input (capture)
proc write_cloning_table {path title} {
  file mkdir [file dirname $path]
  set report [open $path w]
  puts $report "$title, setup slack at SS in ps (launch at QN, capture at D)"
  puts $report "Sinks are input pins reached through buffers and inverters; the limit is $::fanout_limit with the scan input."
  puts $report ""
  puts $report [format "%-64s %6s %7s %9s %9s %9s %9s" register sinks copies "out pre" "out post" "in pre" "in post"]
  dict for {name family} $::families {
    lassign $family members candidate
    lassign $candidate - count groups launch capture
    set launch_after 1e9
    set capture_after 1e9
    set most 0
    foreach member $members {
      set launch_after [expr {min($launch_after, [pin_slack $member QN])}]
      set capture_after [expr {min($capture_after, [pin_slack $member D])}]
      set most [expr {max($most, [llength [lindex [tree [[$member findITerm QN] getNet] 0] 1]])}]
    }
    puts $report [format "%-64s %6d %7d %9.1f %9.1f %9.1f %9.1f" [string map {\\ {}} $name] $count \
      [llength $members] $launch $launch_after $capture $capture_after]
    if {$most + $::scan_reserve > $::fanout_limit} {
      error "clone: $name still drives $most sinks"
    }
  }
  close $report
  puts "clone: wrote $path"
}
