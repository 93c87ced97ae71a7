# Linear layer register timing at SS
set build $::env(PERM_BUILD)

# Skip the kit's warnings on output-pin timing groups
suppress_msg 1212

foreach lib [glob $build/lib/*.lib] {
  read_liberty $lib
}
read_verilog $build/linear_layer.v
link_design linear_layer

# Core clock, ideal, without uncertainty, so that arrival minus clock-to-Q is
# the logic of a stage
create_clock -name core_clk -period 909 [get_ports clk]

# Inputs come from registers in the lanes and the round sequencer, apart from
# the operand selects, which the sequencer forms in the cycle
set inputs [all_inputs -no_clocks]
set_input_delay 50 -clock core_clk $inputs
set_input_delay 300 -clock core_clk [get_ports select_*]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $inputs
set_output_delay 0 -clock core_clk [all_outputs]
set_load 4 [all_outputs]

# Report the worst path into each register group
set groups {
  state      *gen_context*
  operand    *gen_operand*
  first      *held_*
  second     *third_rows*
  third      *fourth_value*
  fourth     *fifth_value*
  fifth      *finished_value*
  digest     *gen_digest*
  partial    *partial_*
  control    *token*
}
puts [format "%-8s %-6s %-8s %-8s %s" group flops arrival logic startpoint]
foreach {name pattern} $groups {
  set flops [get_cells -quiet $pattern -filter "ref_name =~ DFF*"]
  if {[llength $flops] == 0} {
    puts "$name: no registers match $pattern"
    exit 1
  }
  set pins [get_pins -of_objects $flops -filter "direction == input && is_clock == 0"]
  set path [lindex [find_timing_paths -to $pins -path_delay max -group_path_count 1] 0]
  set points [get_property $path points]
  set arrival [get_property [lindex $points end] arrival]
  set launch [get_property [lindex $points 1] arrival]
  puts [format "%-8s %-6d %-8.1f %-8.1f %s" $name [llength $flops] $arrival \
    [expr {$arrival - $launch}] [get_full_name [get_property $path startpoint]]]
}

# Show the worst path in full
report_checks -path_delay max -fields {fanout} -digits 1
