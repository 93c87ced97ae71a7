# Layout timing procedures

set lane_names {0 1}
set stage_count 10
set spread_limit 100.0

# Time at SS in func mode, on extracted parasitics with propagated clocks when SPEF_SS names a
# file, else on placement estimates with ideal clocks
proc time_layout {} {
  if {[info exists ::env(SPEF_SS)] && $::env(SPEF_SS) ne ""} {
    if {![file readable $::env(SPEF_SS)]} {
      error "no parasitics file $::env(SPEF_SS)"
    }
    set ::clock_tree_built 1
    load_timing ss
    read_spef -corner ss $::env(SPEF_SS)
    check_annotation
    return "extracted parasitics [file tail $::env(SPEF_SS)], propagated clocks"
  }
  load_timing ss
  estimate_parasitics -placement
  return "placement parasitics, ideal clocks"
}

# Fail when a driver with loads has no extracted parasitics. Drivers without loads, such as
# the unused macro outputs, are left out of the extraction.
proc check_annotation {} {
  utl::redirectStringBegin
  report_parasitic_annotation -report_unannotated
  set listing [utl::redirectStringEnd]
  set missing 0
  foreach line [split $listing \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set pin [sta::find_pin $name]
    set loaded 1
    if {$pin ne "NULL"} {
      set loaded 0
      set connected [$pin connected_pin_iterator]
      while {[$connected has_next]} {
        if {[[$connected next] is_load]} { set loaded 1 }
      }
      $connected finish
    }
    if {$loaded} {
      if {$missing < 5} { puts "unannotated driver $name" }
      incr missing
    }
  }
  if {$missing > 0} {
    error "$missing drivers with loads have no parasitics in $::env(SPEF_SS)"
  }
}

# Name of the clock gate behind a clock pin, followed back through the clock tree's buffers
proc clock_gate_name {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [string map {\\ {}} [$driver getName]]
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} break
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Group the lane registers by lane and stage. The valid bits run on the free clock and
# belong to no stage, so they are only counted.
proc lane_stage_registers {} {
  set groups {}
  set free 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} continue
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^gen_lane\[([0-9]+)\]\.u_lane\.} $name -> lane]} continue
    set gate [clock_gate_name [$inst findITerm CLK]]
    if {[regexp {^gen_lane\[([0-9]+)\]\.u_lane\.gen_stage_gate\[([0-9]+)\]} $gate -> gate_lane stage] && $gate_lane == $lane} {
      dict lappend groups [list $lane $stage] $inst
    } else {
      incr free
    }
  }
  list $groups $free
}

# Worst setup slack at the data pins of a group of registers, with its pin
proc worst_data_pin {insts} {
  set worst {}
  foreach inst $insts {
    set pin [sta::find_pin "[$inst getName]/D"]
    set slack [get_property $pin slack_max]
    if {$slack eq "INF" || $slack eq ""} continue
    if {$worst eq {} || $slack < [lindex $worst 0]} {
      set worst [list $slack $pin]
    }
  }
  return $worst
}

# Count the input pins and ports that a net reaches through buffers and inverters
proc sink_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set output [expr {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] ? [$inst findITerm Y] : "NULL"}]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      incr count [sink_count [$output getNet]]
    } else {
      incr count
    }
  }
  return $count
}
