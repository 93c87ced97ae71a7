# Global placement
source flow/common.tcl
load_stage
load_timing ss
check_constraints 0

# Keep each lane's registers, with the linear layer's operand register that feeds it, in one
# region on the east side of the centre band. Left free, lane 1 was split between the north-west
# and north-east corners, about 200 um apart, because only its two ends are tied to other units.
if {[info exists ::env(LANE_REGIONS)] && $::env(LANE_REGIONS)} {
  set block [ord::get_db_block]
  set lane_regions {
    0 {140.0 92.0 235.0 125.0}
    1 {140.0 4.0 235.0 40.0}
  }
  set groups {}
  dict for {lane box} $lane_regions {
    set region [odb::dbRegion_create $block "lane_$lane"]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap value $box {ord::microns_to_dbu $value}]
    dict set groups $lane [odb::dbGroup_create $region "lane_$lane"]
  }
  set members {}
  foreach inst [$block getInsts] {
    if {[regexp {^gen_lane\\\[([0-9]+)\\\]\.u_lane\.} [$inst getName] -> lane] ||
        [regexp {^u_linear_layer\.gen_operand\\\[([0-9]+)\\\]\.} [$inst getName] -> lane]} {
      [dict get $groups $lane] addInst $inst
      dict incr members $lane
    }
  }
  dict for {lane box} $lane_regions {
    puts "place: lane $lane region ($box) holds [dict get $members $lane] registers and clock gates"
  }
}

# Place for timing at the core period; ports stay where the pin script put them.
# At a density of 0.60 the centre band between the macro rows routed at 80 to 100% while the
# corners stayed empty, and long nets took detours at global route, so cells spread further.
set place_density 0.50
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
report_slack

save_stage
