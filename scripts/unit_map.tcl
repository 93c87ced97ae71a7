# Unit map of a placed design

proc fail {message} {
  puts stderr "unit map: ERROR $message"
  exit 1
}

# Unit of an instance from its hierarchical name, or "" for a flattened cell
proc unit_of_name {name} {
  if {[regexp {^gen_lane\\\[([0-9]+)\\\]\.u_lane\.} $name -> lane]} {
    return lane_$lane
  }
  if {[regexp {^u_stack\.gen_context\\\[[0-9]+\\\]\.u_context\.} $name]} {
    return context_sequencers
  }
  if {[regexp {^u_(stack|linear_layer|round_sequencer|round_constants|ingress|egress|config)\.} $name -> unit]} {
    return $unit
  }
  if {[regexp {^[^.]+\.} $name]} {
    return other
  }
  return ""
}

foreach name {INPUT_DB OUTPUT} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
if {![file isfile $::env(INPUT_DB)]} { fail "no database $::env(INPUT_DB)" }

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "$::env(INPUT_DB) holds no design" }
set dbu [$block getDbUnitsPerMicron]
puts "unit map: read $::env(INPUT_DB) ([$block getName])"

# Sort instances into macros, registers, logic, buffers and clock tree
set macros {}
set registers {}
set logic {}
set cells {}
set unplaced 0
set top_instances [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set name [$inst getName]
  if {$type ne "BLOCK" && $type ne "CORE" && ![string match CORE_TIE* $type]} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set unit [unit_of_name $name]
  if {[regexp {^((gen_[a-z_]+\\\[[0-9]+\\\]\.)?u_[a-z0-9_]+)\.} $name -> top]} {
    dict incr top_instances $top
  }
  if {$type eq "BLOCK"} {
    set unit_of($inst) $unit
    lappend macros $inst
  } elseif {[regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL|ICG)} [$master getName]]} {
    set unit_of($inst) [expr {$unit eq "" ? "other" : $unit}]
    set kind($inst) register
    lappend registers $inst
    lappend cells $inst
  } elseif {[regexp {^(clkbuf|clkload|delaybuf|cts)} $name]} {
    set unit_of($inst) clock_tree
    set kind($inst) clock
    lappend cells $inst
  } else {
    if {$unit ne ""} {
      set unit_of($inst) $unit
    }
    set kind($inst) [expr {$unit ne "" || [regexp {^(_[0-9]+_|clone[0-9]+)$} $name] ? "logic" : "buffer"}]
    lappend logic $inst
    lappend cells $inst
  }
}
puts "unit map: [llength $macros] macros, [llength $registers] registers, [llength $logic] logic cells and buffers"
puts "unit map: top-level instances [join [lmap {top count} $top_instances {format "%s (%d, %s)" $top $count [unit_of_name $top.x]}] {, }]"
if {[llength $registers] == 0 || [llength $logic] == 0} { fail "no standard cells in $::env(INPUT_DB)" }
if {$unplaced > 0} {
  if {$unplaced > ([llength $registers] + [llength $logic]) / 2} { fail "$unplaced cells are not placed" }
  puts "unit map: WARNING $unplaced cells are not placed"
}

# Label logic with the unit of the first register whose data cone reaches it
set traced 0
foreach register $registers {
  set unit $unit_of($register)
  set queue {}
  foreach iterm [$register getITerms] {
    if {[[$iterm getMTerm] getName] in {D ENA}} {
      lappend queue [$iterm getNet]
    }
  }
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set net [lindex $queue $index]
    if {$net eq "NULL"} continue
    if {![info exists drivers($net)]} {
      set drivers($net) {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend drivers($net) [$iterm getInst]
        }
      }
    }
    foreach driver $drivers($net) {
      if {[info exists visited($driver)] || ![info exists kind($driver)] || $kind($driver) in {register clock}} continue
      set visited($driver) 1
      if {![info exists unit_of($driver)]} {
        set unit_of($driver) $unit
        incr traced
      }
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          lappend queue [$iterm getNet]
        }
      }
    }
  }
}
puts "unit map: $traced cells labelled from register input cones"

# Label what is left from the registers and macros that drive it
set driven 0
foreach source [concat $registers $macros] {
  set unit $unit_of($source)
  if {$unit eq ""} continue
  set queue [list $source]
  for {set index 0} {$index < [llength $queue]} {incr index} {
    foreach iterm [[lindex $queue $index] getITerms] {
      if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
      foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} continue
        set inst [$sink getInst]
        if {[info exists reached($inst)] || ![info exists kind($inst)] || $kind($inst) in {register clock}} continue
        set reached($inst) 1
        if {![info exists unit_of($inst)]} {
          set unit_of($inst) $unit
          incr driven
        }
        lappend queue $inst
      }
    }
  }
}
puts "unit map: $driven cells labelled from the registers that drive them"

# Write die, core, macros and cells in microns
proc microns {rect} {
  global dbu
  lmap value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] {format %.3f [expr {double($value) / $dbu}]}
}
set file [open $::env(OUTPUT) w]
puts $file "design [$block getName] [file tail $::env(INPUT_DB)]"
puts $file "die [microns [$block getDieArea]]"
puts $file "core [microns [$block getCoreArea]]"
foreach macro $macros {
  set path [split [$macro getName] .]
  set label [regsub {^u_} [lindex $path end-1] {}]
  puts $file "macro $label $unit_of($macro) [microns [$macro getBBox]]"
}
foreach inst $cells {
  if {![info exists unit_of($inst)]} {
    set unit_of($inst) other
  }
  set box [$inst getBBox]
  puts $file "cell $unit_of($inst) $kind($inst) [microns $box]"

  set key [expr {$kind($inst) eq "buffer" ? "repair_buffers" : $unit_of($inst)}]
  if {![info exists cell_count($key)]} {
    set cell_count($key) 0
    set register_count($key) 0
    set cell_area($key) 0.0
  }
  incr cell_count($key)
  if {$kind($inst) eq "register"} {
    incr register_count($key)
  }
  set cell_area($key) [expr {$cell_area($key) + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
}
close $file

# Report cells and area per unit
set labelled 0
set total_area 0.0
puts [format "%-20s %8s %10s %12s" unit cells registers "area (um2)"]
foreach unit [lsort [array names cell_count]] {
  puts [format "%-20s %8d %10d %12.1f" $unit $cell_count($unit) $register_count($unit) $cell_area($unit)]
  if {$unit ni {other repair_buffers clock_tree}} {
    incr labelled $cell_count($unit)
  }
  set total_area [expr {$total_area + $cell_area($unit)}]
}
puts [format "%-20s %8d %10d %12.1f" total [llength $cells] [llength $registers] $total_area]
if {$labelled == 0} {
  file delete $::env(OUTPUT)
  fail "no cell belongs to a unit, so the map is empty"
}
puts "unit map: wrote $::env(OUTPUT) ([llength $cells] cells, [llength $macros] macros)"
