# Shared stage setup

foreach {name value} [list PROJECT_ROOT [pwd] FLOW_BUILD [pwd]/build/flow THREADS 8 STAGE report] {
  if {![info exists ::env($name)]} { set ::env($name) $value }
}
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)
set_thread_count $::env(THREADS)
set stage_start [clock seconds]

# SRAM masters and their instances in the design
set sram_masters {fakeram7_64x256 fakeram_256x128}
set sram_instances {
  IN0 u_ingress.u_ingress_ram_lo.u_macro fakeram_256x128
  IN1 u_ingress.u_ingress_ram_hi.u_macro fakeram_256x128
  ST0 u_stack.u_stack_ram0.u_macro fakeram7_64x256
  ST1 u_stack.u_stack_ram1.u_macro fakeram7_64x256
  ST2 u_stack.u_stack_ram2.u_macro fakeram7_64x256
  ST3 u_stack.u_stack_ram3.u_macro fakeram7_64x256
  DF u_stack.u_defaults_ram.u_macro fakeram7_64x256
  EG u_egress.u_egress_ram.u_macro fakeram7_64x256
}

# Floorplan targets
set aspect_ratio 1.6
set core_margin 1.08
set macro_halo 2.0
set channel_width 15.12
set scan_chains 16
set signal_layers {M1 M7}

# Register cloning: units, the specification's fanout limit, and the fanout that a failing path may keep.
# The stall path is the ingress ready and queue pointers and the egress entry count.
set clone_units {^(gen_lane\[[0-9]+\]\.u_lane\.|u_linear_layer\.|u_round_sequencer\.|u_ingress\.(tready_q|head|tail)|u_egress\.claimed)}
set fanout_limit 32
set failing_fanout 16

# Hold margin at both corners in ps, for every repair after the tree
set hold_margin 15

# RVT cells, slower than the synthesized LVT and SLVT, serve only power recovery
set recovery_cells {*_ASAP7_75t_R}

# Cells the tools must not pick
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# Load the database of the previous stage
proc load_stage {} {
  read_db $::env(INPUT_DB)
  puts "stage $::env(STAGE): read $::env(INPUT_DB)"
}

# Read Liberty for each corner (ss, ff) and the functional constraints, or other ones
proc load_timing {corners {sdc ""}} {
  set libs $::platform/lib/NLDM

  # Add the RVT cells to the database ahead of their Liberty, which links to them
  if {[[ord::get_db] findLib asap7sc7p5t_28_R_1x_220121a] eq "NULL"} {
    read_lef -library $::platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
  }
  set names {ss SS ff FF}
  set ::corners $corners
  define_corners {*}$corners
  foreach corner $corners {
    set tag [dict get $names $corner]
    foreach vt {LVT RVT SLVT} {
      foreach file [glob $libs/asap7sc7p5t_*_${vt}_${tag}_nldm_*.lib*] {
        # The kit's later RVT FF file redefines cells whose arcs differ from the SS file, so
        # only the versions that the platform itself reads are taken.
        if {[string match *FAKE* $file] || [string match *250407* $file]} continue
        read_liberty -corner $corner $file
      }
    }
    foreach master $::sram_masters {
      read_liberty -corner $corner $libs/$master.lib
    }
  }
  source $::platform/setRC.tcl

  # Scale the signal wire estimate before routing by the extracted route's resistance and
  # capacitance against it (WIRE_RC_SCALE="resistance capacitance"), from the correlation report
  if {[info exists ::env(WIRE_RC_SCALE)] && $::env(WIRE_RC_SCALE) ne ""} {
    lassign $::env(WIRE_RC_SCALE) resistance_scale capacitance_scale
    set_wire_rc -signal -resistance [expr {3.23151e-2 * $resistance_scale}] -capacitance [expr {1.73323e-1 * $capacitance_scale}]
    puts "stage $::env(STAGE): signal wire estimate scaled by $resistance_scale in resistance and $capacitance_scale in capacitance"
  }
  set_dont_use $::dont_use_cells
  set_dont_use $::recovery_cells
  read_sdc [expr {$sdc eq "" ? "$::env(PROJECT_ROOT)/constraints/func.sdc" : $sdc}]
}

# Fail on unclocked registers, undelayed ports, and once the chains are stitched on unconstrained endpoints
proc check_constraints {{stitched 1}} {
  set checks {-no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks}
  if {$stitched} {
    lappend checks -unconstrained_endpoints
  }
  utl::redirectStringBegin
  check_setup -verbose {*}$checks
  set findings [utl::redirectStringEnd]
  puts $findings
  if {[regexp {There (are|is) [0-9]+} $findings]} {
    error "constraints: [join [regexp -all -inline -line {^Warning: There.*$} $findings] {, }]"
  }
  puts "stage $::env(STAGE): constraints reach every port and [expr {$stitched ? {endpoint} : {clock pin}}]"
}

# Print worst slacks at each loaded corner
proc report_slack {} {
  foreach corner $::corners {
    set wns [sta::worst_slack -max -corner $corner]
    set tns [sta::total_negative_slack -max -corner $corner]
    set hold [sta::worst_slack -min -corner $corner]
    puts [format "stage %s: corner %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps" \
      $::env(STAGE) $corner $wns $tns $hold]
  }
}

# Connect supplies of new cells, fail on any left off, and write this stage's database
proc save_stage {} {
  set block [ord::get_db_block]
  if {[$block findNet VDD] ne "NULL"} {
    global_connect
    set unconnected 0
    foreach inst [$block getInsts] {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
          if {$unconnected < 5} { puts "stage $::env(STAGE): [$inst getName]/[[$iterm getMTerm] getName] unconnected" }
          incr unconnected
        }
      }
    }
    if {$unconnected > 0} {
      error "$unconnected supply pins unconnected"
    }
  }
  set path $::build/$::env(STAGE).odb
  write_db $path
  puts "stage $::env(STAGE): wrote $path in [expr {[clock seconds] - $::stage_start}] s"
}

# Routed-wire view for slew repair at global route (SLEW_RC_SCALE="resistance capacitance
# margin", the margin in percent of the slew limit).
# The global route's estimate reads the platform's layer resistance and capacitance, and the
# extracted routes have more of both: on run 22, a 26-load net's wire added 177 ps to its slew
# in the estimate and 327 ps once extracted, and driver-limited slews grew by about a quarter.
# With the scale on, repair_design judges the nets as they will be extracted.
proc platform_layer_rc {} {
  set values {}
  set file [open $::platform/setRC.tcl]
  foreach line [split [read $file] \n] {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer r c]} {
      lappend values $layer $r $c
    }
  }
  close $file
  if {[llength $values] == 0} { error "no layer resistance found in $::platform/setRC.tcl" }
  return $values
}
proc slew_rc_scaled {} {
  expr {[info exists ::env(SLEW_RC_SCALE)] && $::env(SLEW_RC_SCALE) ne ""}
}
proc set_slew_view {scaled} {
  lassign [expr {$scaled ? $::env(SLEW_RC_SCALE) : {1 1 0}}] resistance_scale capacitance_scale
  foreach {layer r c} [platform_layer_rc] {
    set_layer_rc -layer $layer -resistance [expr {$r * $resistance_scale}] -capacitance [expr {$c * $capacitance_scale}]
  }
  estimate_parasitics -global_routing
}
