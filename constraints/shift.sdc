# BAGPIPE-SMU scan shift mode
# Times in ps, capacitances in fF.

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAM views are typical only, so their arcs carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {m_axis_tdata[*] m_axis_tid[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]

# Force the clock gates open and bypass the core reset synchronizer.
set_case_analysis 1 [get_ports test_mode]

# Port budgets, 30% of the shift period from the mean register clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival hclk]

# Ingress stream
set ingress_inputs [get_ports {s_axis_tdata[*] s_axis_tuser s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$core_outside -max 3000 $ingress_inputs
set_input_delay {*}$core_outside -min 0 $ingress_inputs
set_output_delay {*}$core_outside -max 3000 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_tready]

# Egress stream
set egress_outputs [get_ports {m_axis_tdata[*] m_axis_tid[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$core_outside -max 3000 $egress_outputs
set_output_delay {*}$core_outside -min 0 $egress_outputs
set_input_delay {*}$core_outside -max 3000 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_tready]

# AHB-Lite, with hresetn as a synchronous input
set fabric_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set fabric_outputs [get_ports {hreadyout hrdata[*] hresp}]
set_input_delay {*}$fabric_outside -max 3000 $fabric_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
set_output_delay {*}$fabric_outside -max 3000 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_outputs

# Interrupt
set_output_delay {*}$fabric_outside -max 3000 [get_ports cfg_irq]
set_output_delay {*}$fabric_outside -min 0 [get_ports cfg_irq]

# Core reset and scan controls
set core_controls [get_ports {core_rst_n scan_en test_mode}]
set_input_delay {*}$core_outside -max 3000 $core_controls
set_input_delay {*}$core_outside -min 0 $core_controls

# Scan enable against hclk
# scan_en is not held by case analysis, because it changes between shift and capture and its
# tree must meet setup and hold at every SE pin. The flops of chain 15 are on hclk.
set_input_delay {*}$fabric_outside -max 3000 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric_outside -min 0 -add_delay [get_ports scan_en]

# Scan chains 0 to 14 on core_clk, chain 15 on hclk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max 3000 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 3000 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$fabric_outside -max 3000 [get_ports {scan_in[15]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric_outside -max 3000 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[15]}]

# The core reset is asserted asynchronously. In test mode it passes reset_sync and
# reaches every core register, and one shift period bounds it.
set_max_delay -ignore_clock_latency 10000 -from [get_ports core_rst_n]
# Hold has no meaning for an asynchronous input.
set_false_path -hold -from [get_ports core_rst_n]

# The clocks are asynchronous. Data crosses only through u_config, at synchronizer
# first stages and as handshake data held stable while its request is synchronized,
# which reaches the defaults SRAM. One core period bounds the skew between the bits
# of a held word.
set_max_delay -ignore_clock_latency 909 -from [get_clocks hclk] -to [get_clocks core_clk]
# Hold has no meaning on an asynchronous crossing.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

# The same bound applies to the acknowledge, status and read data into hclk.
set_max_delay -ignore_clock_latency 909 -from [get_clocks core_clk] -to [get_clocks hclk]
# Hold has no meaning on an asynchronous crossing.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# Collect the scan enable pins by clock
set core_scan_enables [get_pins -of_objects [all_registers -clock core_clk] -filter "name == SE"]
set fabric_scan_enables [get_pins -of_objects [all_registers -clock hclk] -filter "name == SE"]

# The input delay of scan_en on each clock also reaches the SE pins of the other clock. These
# paths carry no data between the domains and are bounded by one shift period, not the core period.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks core_clk] -to $fabric_scan_enables
# The same bound applies from hclk to the core scan flops.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks hclk] -to $core_scan_enables
