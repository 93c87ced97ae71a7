# Port hold patch on the routed ECO database
#
# The ECO stage judges its swaps in one session through hundreds of trial swaps, each undone when
# it fails its test, and its timing drifts from a fresh reading of the same database: on run 26's
# route it closed with setup at SS -771.3 ps and the worst hold at FF +3.7 ps, where a new session
# on its saved database and parasitics read +0.42 and -5.83 ps, as the final stage did. This stage
# therefore starts fresh on the ECO's database, with its own extraction. Each endpoint of a path
# from an input port that misses hold at either corner gets RVT buffers at its pin until its slack
# reaches the 5 ps margin, up to five (port_hold_buffers in flow/patch.tcl); only the new buffers
# are placed and only the changed nets are routed again. Endpoints that meet hold but lie under the
# margin are listed and left: each patched port net is a long wire routed again, and on run 26's
# ECO database the patch of scan_in[6] (+3.7 ps at FF) kept ten violations through three routes of
# 60 iterations, shorts on M4 along the die's bottom edge between its net and three others.
# PORT_HOLD=0 leaves the database as it is.
#
# The stage judges hold with scan_en free, as the repair and ECO stages repair it, so that the
# shift mode's paths from scan_en to the SE pins count as paths from an input port too; with
# scan_en held at 0, as in func mode, they are not timed at all. Its slack summaries are func
# mode's, with scan_en at 0, as every other stage's.
source flow/common.tcl
load_stage
set ::clock_tree_built 1
load_timing {ss ff}
unset_case_analysis [get_ports scan_en]
source flow/clock_patch.tcl
source flow/patch.tcl
set block [ord::get_db_block]
set eco_route_threads 6
set port_hold_margin 5.0
define_process_corner -ext_model_index 0 rc

# Extraction drops the router's patches, so it runs in a session of its own (HOLD_STEP=extract)
# that writes only the parasitics; this session reads them.
if {[info exists ::env(HOLD_STEP)] && $::env(HOLD_STEP) eq "extract"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/$::env(HOLD_SPEF).spef
  puts "hold: wrote $::env(HOLD_SPEF).spef"
  exit
}
proc read_fresh_extraction {name database} {
  file delete $::build/$name.spef
  set saved $::env(INPUT_DB)
  set ::env(HOLD_STEP) extract
  set ::env(HOLD_SPEF) $name
  set ::env(INPUT_DB) $database
  set failed [catch {exec openroad -no_init -no_splash -exit -threads $::env(THREADS) \
    $::env(PROJECT_ROOT)/flow/6_2_hold.tcl << "" 2>@1} log]
  unset ::env(HOLD_STEP) ::env(HOLD_SPEF)
  set ::env(INPUT_DB) $saved
  if {$failed || ![file exists $::build/$name.spef]} { puts $log; error "hold: the extraction of $database failed" }
  foreach corner $::corners { read_spef -corner $corner $::build/$name.spef }
  set_case_analysis 0 [get_ports scan_en]
  report_slack
  unset_case_analysis [get_ports scan_en]
}
# The endpoints under the margin at each corner, worst first, up to ten a corner
proc report_hold_endpoints {label} {
  foreach corner $::corners {
    set paths [find_timing_paths -path_delay min -corner $corner -group_path_count 10 -endpoint_path_count 1 \
      -slack_max $::port_hold_margin]
    puts "hold: $label, corner $corner: [llength $paths] endpoints under the $::port_hold_margin ps margin (up to 10 listed)"
    foreach path $paths {
      puts [format "hold:   %.2f ps %s -> %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}

read_fresh_extraction 6_2_hold_before $::env(INPUT_DB)
report_hold_endpoints "before the patch"
set misses [port_hold_misses 0.0]
puts "hold: [llength $misses] endpoints on paths from an input port that miss hold: [join $misses {, }]"
if {!([info exists ::env(PORT_HOLD)] && $::env(PORT_HOLD)) || ![llength $misses]} {
  puts "hold: no patch"
  save_stage
  exit
}

set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
lassign [port_hold_buffers 0.0 $port_hold_margin 5] new_buffers names
set changed_nets {}
foreach name $names {
  set net [$block findNet $name]
  if {$net ne "NULL"} { lappend changed_nets $net }
}
puts "hold: [dict size $new_buffers] hold buffers, [llength $changed_nets] nets to route again"
finish_patch $new_buffers $changed_nets "port hold patch"

# Read the patched route as extracted; this session saves nothing more
read_fresh_extraction 6_2_hold_after $build/$::env(STAGE).odb
report_hold_endpoints "after the patch"
