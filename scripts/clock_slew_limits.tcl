# Clock path slew limits of the constraints
set limits {}

# Evaluate each SDC in a safe interpreter that records only set_max_transition
proc record_limit {args} {
  global limits
  if {"-clock_path" ni $args} return
  set value ""
  set clocks {}
  foreach word $args {
    if {[string match -* $word]} continue
    if {$value eq "" && [string is double -strict $word]} {
      set value $word
    } else {
      lappend clocks {*}$word
    }
  }
  foreach clock $clocks {
    if {![dict exists $limits $clock] || $value < [dict get $limits $clock]} {
      dict set limits $clock $value
    }
  }
}

foreach file $argv {
  set parser [interp create -safe]
  $parser eval {
    proc unknown {args} { return "" }
    proc source {args} {}
    proc all_clocks {} { return * }
    proc get_clocks {args} { return [lindex $args end] }
    set ::clock_tree_built 1
  }
  $parser alias set_max_transition record_limit
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {[catch {$parser eval $text} message]} {
    puts stderr "clock slew: cannot read $file: $message"
    exit 2
  }
  interp delete $parser
}
puts $limits
