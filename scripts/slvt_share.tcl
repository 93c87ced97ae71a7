# SLVT share of the placed cells
source scripts/cell_count.tcl
set slvt_limit 28.0

# Hold the SLVT share to the specification's limit
set share [expr {100.0 * [dict get $vt SL] / $cells}]
puts [format "slvt share: %d of %d cells are SLVT, %.1f%% (limit %.0f%%)" [dict get $vt SL] $cells $share $slvt_limit]
if {$share > $slvt_limit} {
  puts "slvt share: FAIL"
  exit 1
}
puts "slvt share: PASS"
