# Unit of every instance by name

foreach name {INPUT_DB OUTPUT UNIT_LIST} {
  if {![info exists ::env($name)]} {
    puts stderr "unit list: ERROR $name is not set"
    exit 1
  }
}

# Map the units by the rules of unit_map.tcl, which also writes its own map to OUTPUT
source [file join [file dirname [info script]] unit_map.tcl]

# List each macro and cell under its name, without the escapes of the database
set file [open $::env(UNIT_LIST) w]
puts $file "design [$block getName] [file tail $::env(INPUT_DB)]"
foreach macro $macros {
  set unit [expr {$unit_of($macro) eq "" ? "other" : $unit_of($macro)}]
  puts $file "instance [string map {\\ {}} [$macro getName]] $unit macro [[$macro getMaster] getName]"
}
foreach inst $cells {
  puts $file "instance [string map {\\ {}} [$inst getName]] $unit_of($inst) $kind($inst) [[$inst getMaster] getName]"
}
close $file
puts "unit list: wrote $::env(UNIT_LIST) ([llength $cells] cells, [llength $macros] macros)"
