# Global placement
source flow/common.tcl
load_stage
load_timing ss
check_constraints 0

# Place for timing at the core period; ports stay where the pin script put them
set place_density 0.60
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
report_slack

save_stage
