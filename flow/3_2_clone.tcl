# Register cloning
source flow/common.tcl
load_stage
load_timing ss
set block [ord::get_db_block]
estimate_parasitics -placement
report_slack

source flow/clone.tcl

clone_registers 1
puts "clone: [dict size $families] registers cloned, $removed buffers and inverters of their old trees removed"

# Buffer the new nets where they are long, then time again
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
report_slack

# Write the cloning report
write_cloning_table $build/reports/cloning_global.txt "Register cloning at global placement"

save_stage
