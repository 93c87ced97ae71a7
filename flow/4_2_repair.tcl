# Timing repair after the tree
source flow/common.tcl
load_stage
set ::clock_tree_built 1
load_timing {ss ff}
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_slack

# Repair setup, then hold at both corners with margin for the SRAM inputs
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10
report_slack

# Legalize the new cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
check_constraints
report_slack

save_stage
