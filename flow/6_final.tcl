# Final database, netlist and parasitics
source flow/common.tcl
load_stage
set ::clock_tree_built 1
load_timing {ss ff}
set block [ord::get_db_block]

# Fill the rows. Plain fillers only, since decap cells added after routing can break spacing to
# wires. Each threshold voltage needs its own, because the placer matches a gap's implant.
filler_placement [concat {*}[lmap vt {L R SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
check_placement -verbose

# Write the database, DEF and netlist ahead of extraction, which drops the router's patches
save_stage
write_def $build/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|TAPCELL)} [$master getName]]} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $build/6_final.v
write_verilog -include_pwr_gnd -remove_cells $physical $build/6_final_power.v
puts "final: wrote 6_final.def, 6_final.v and 6_final_power.v"

# Extract once, as the kit has one set of rules, and write and read the parasitics for each corner
define_process_corner -ext_model_index 0 rc
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner $corners {
  write_spef $build/6_final_$corner.spef
  read_spef -corner $corner $build/6_final_$corner.spef
}
puts "final: wrote 6_final_ss.spef and 6_final_ff.spef"

# Report the extracted timing
report_slack
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
report_tns
report_wns
