# S-box lane stage timing at SS
set build $::env(LANE_BUILD)

# Skip the kit's warnings on output-pin timing groups
suppress_msg 1212

foreach lib [glob $build/lib/*.lib] {
  read_liberty $lib
}
read_verilog $build/sbox_lane.v
link_design sbox_lane

# Core clock with its uncertainty and OCV
create_clock -name core_clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_timing_derate -late 1.05
set_timing_derate -early 0.95

# Issue inputs arrive from registers in the round sequencer
set inputs [all_inputs -no_clocks]
set_input_delay 50 -clock core_clk $inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $inputs
set_output_delay 0 -clock core_clk [all_outputs]
set_load 4 [all_outputs]

# Report the worst path into each stage's registers
puts [format "%-6s %-8s %-8s %-9s %s" stage slack arrival registers endpoint]
foreach gate [get_cells -filter "ref_name == ICGx1_ASAP7_75t_L"] {
  regexp {gen_stage_gate\[([0-9]+)\]} [get_full_name $gate] match k
  set stage_gate($k) $gate
}
set slacks {}
for {set k 1} {$k <= 10} {incr k} {
  set gate $stage_gate($k)
  set gated [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
  set flops [get_cells -of_objects [get_pins -of_objects $gated -filter "direction == input"]]
  set data_pins [get_pins -of_objects $flops -filter "direction == input && is_clock == 0"]
  set path [lindex [find_timing_paths -to $data_pins -path_delay max -group_path_count 1] 0]
  set arrival [get_property [lindex [get_property $path points] end] arrival]
  lappend slacks [get_property $path slack]
  puts [format "%-6d %-8.1f %-8.1f %-9d %s" $k [get_property $path slack] \
    $arrival [llength $flops] [get_full_name [get_property $path endpoint]]]
}

set slacks [lsort -real $slacks]
puts [format "spread of worst slack across stages: %.1f ps" [expr {[lindex $slacks end] - [lindex $slacks 0]}]]

# Show the worst path in full
report_checks -path_delay max -fields {slew cap} -digits 1
