# Parasitics of a routed database
source flow/common.tcl
load_stage
set block [ord::get_db_block]

# Fail on a database without signal routing
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed == 0} {
  puts "extract: $::env(INPUT_DB) has no routed signal nets"
  exit 1
}
puts "extract: $routed routed nets"

# Extract with the platform's rules and write the SPEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
puts "extract: wrote $::env(SPEF)"
