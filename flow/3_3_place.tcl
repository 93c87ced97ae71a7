# Repair and detailed placement
source flow/common.tcl
load_stage
load_timing ss
set block [ord::get_db_block]

# Buffer every port. buffer_ports passes over inputs under case analysis, so the scan
# controls get theirs by name.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
foreach port {scan_en test_mode} {
  set net [[$block findBTerm $port] getNet]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] -buffer_name ${port}_buffer
}

# Repair slew, capacitance and fanout
estimate_parasitics -placement
report_slack
repair_design
report_slack

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
check_constraints
report_slack

# Report cell counts and utilization
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    if {![string match TAPCELL* [$master getName]]} { incr cells }
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "place: %d cells without taps, %.0f um2 with taps, utilization %.1f%%" $cells $cell_area \
  [expr {100 * ($cell_area + $macro_area) / $core_area}]]

save_stage
