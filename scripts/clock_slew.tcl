# Clock tree slew
source flow/common.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set sdc $::env(CONSTRAINTS)/$mode.sdc
load_stage

# Read the Liberty of this corner for every Vt that the database holds
set names {ss SS ff FF}
define_corners $corner
set tag [dict get $names $corner]
foreach vt {LVT RVT SLVT} {
  foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_*.lib*] {
    if {[string match *FAKE* $file]} continue
    read_liberty $file
  }
}
foreach master $sram_masters {
  read_liberty $platform/lib/NLDM/$master.lib
}
source $platform/setRC.tcl

# Read the mode's constraints with the tree built, so clocks are propagated
set ::clock_tree_built 1
read_sdc $sdc

# Take parasitics from the extracted SPEF, or estimate them from placement
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  puts "clock slew: $mode $corner parasitics from $::env(SPEF)"
} else {
  estimate_parasitics -placement
  puts "clock slew: $mode $corner parasitics estimated from placement"
}

# Walk each clock from its source through buffers, inverters and clock gates to the register and macro clock pins
set tree {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set pending {}
  foreach source [get_property $clock sources] {
    dict set tree [get_full_name $source] [list $source $clock_name]
    set port [[ord::get_db_block] findBTerm [get_full_name $source]]
    lappend pending [get_nets [[$port getNet] getName]]
  }
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [get_full_name $net]]} continue
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] ne "input"} continue
      dict lappend tree [get_full_name $pin] $pin $clock_name
      set master [get_property [get_cells -of_objects $pin] ref_name]
      if {[regexp {^ICG} $master] && [get_property $pin lib_pin_name] ne "CLK"} continue
      if {![regexp {^(BUF|INV|CKINV|HB|ICG)} $master]} continue
      foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
        dict lappend tree [get_full_name $output] $output $clock_name
        set next [get_nets -quiet -of_objects $output]
        if {$next ne ""} { lappend pending $next }
      }
    }
  }
}
puts "clock slew: $mode $corner [dict size $tree] clock tree pins"
if {[dict size $tree] <= [llength [all_clocks]]} {
  puts "clock slew: $mode $corner FAIL, no clock reaches a pin"
  exit 1
}

# Compare the slew at every pin with the limit of each of its clocks
set over 0
set worst 0.0
set worst_pin ""
dict for {name entry} $tree {
  set pin [lindex $entry 0]
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $name
  }
  foreach {object clock_name} $entry {
    if {[dict exists $::env(LIMITS) $clock_name]} {
      set limit [dict get $::env(LIMITS) $clock_name]
    } elseif {[dict exists $::env(LIMITS) *]} {
      set limit [dict get $::env(LIMITS) *]
    } else {
      continue
    }
    if {$slew > $limit} {
      if {$over < 10} { puts [format "clock slew: %s %s %s %.1f ps over %.1f ps on %s" $mode $corner $name $slew $limit $clock_name] }
      incr over
      break
    }
  }
}
puts [format "clock slew: %s %s worst %.1f ps at %s" $mode $corner $worst $worst_pin]
if {$over > 0} {
  puts "clock slew: $mode $corner FAIL, $over pins over the limit"
  exit 1
}
puts "clock slew: $mode $corner PASS"
