# Global placement
source flow/common.tcl
load_stage
load_timing ss
check_constraints 0

# Place for timing at the core period; ports stay where the pin script put them.
# At a density of 0.60 the centre band between the macro rows routed at 80 to 100% while the
# corners stayed empty, and long nets took detours at global route, so cells spread further.
set place_density 0.50
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
report_slack

save_stage
