# Register fanout check
source flow/common.tcl
load_stage
set block [ord::get_db_block]

# Count the input pins a net reaches through buffers and inverters, ports included
proc sink_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set output ""
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} { set output $pin }
      }
    }
    if {$output ne "" && [$output getNet] ne "NULL"} {
      incr count [sink_count [$output getNet]]
    } else {
      incr count
    }
  }
  return $count
}

# Count the sinks of every register in the lanes, the linear layer and the round sequencer
puts "fanout: counting register sinks through buffers and inverters"
set registers 0
set over {}
set largest {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]]} continue
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp $clone_units $name]} continue
  incr registers
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      incr count [sink_count [$iterm getNet]]
    }
  }
  lappend largest [list $count $name]
  if {$count > $fanout_limit} { lappend over [list $count $name] }
}
if {$registers == 0} {
  error "fanout: no registers found in the checked units"
}

# Print the largest and judge
set largest [lsort -integer -decreasing -index 0 $largest]
foreach item [lrange $largest 0 9] {
  puts [format "fanout: %4d %s" {*}$item]
}
puts [format "fanout: %d registers, largest fanout %d, %d over the limit of %d" \
  $registers [lindex $largest 0 0] [llength $over] $fanout_limit]
if {[llength $over] > 0} {
  puts "fanout: FAIL"
  exit 1
}
puts "fanout: PASS"
