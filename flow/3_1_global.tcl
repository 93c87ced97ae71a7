# Global placement
source flow/common.tcl
load_stage
load_timing ss
check_constraints 0

# Keep each lane in one region: its registers and clock gates, and the logic whose loads all lie
# in the same lane. Left free, lane 1 was split between the north-west and north-east corners,
# about 200 um apart, because only its two ends are tied to other units. The detailed placer keeps
# other cells out of a region, so a region holds the whole lane and leaves room for the rest:
# lane 0 east of the centre band, where it lies unconstrained, and lane 1 in the north-east
# corner under a strip for the configuration block at its pins. The operand registers stay free:
# held in the regions, with lane 1 in the south-east, the partial-round sum into them missed setup
# by 236 ps after the tree.
if {[info exists ::env(LANE_REGIONS)] && $::env(LANE_REGIONS)} {
  set block [ord::get_db_block]
  set lane_regions {
    0 {130.0 78.0 222.0 112.0}
    1 {184.0 112.0 258.0 150.0}
  }

  # Collect the lanes' registers
  set queue {}
  foreach inst [$block getInsts] {
    if {[regexp {^gen_lane\\\[([0-9]+)\\\]\.u_lane\.} [$inst getName] -> lane]} {
      set lane_of([$inst getName]) $lane
      lappend queue $inst
    }
  }

  # Add each driver of a lane cell whose every load is in the same lane, back through the logic
  for {set index 0} {$index < [llength $queue]} {incr index} {
    foreach input [[lindex $queue $index] getITerms] {
      if {![$input isInputSignal] || [set net [$input getNet]] eq "NULL" || [llength [$net getBTerms]]} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set name [$driver getName]
        if {[info exists lane_of($name)] || [[$driver getMaster] isBlock] || [[$driver getMaster] isSequential]} continue
        set lane ""
        foreach output [$driver getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
          if {[llength [[$output getNet] getBTerms]]} { set lane none }
          foreach sink [[$output getNet] getITerms] {
            if {$sink eq $output} continue
            set sink_name [[$sink getInst] getName]
            if {![info exists lane_of($sink_name)] || ($lane ne "" && $lane ne $lane_of($sink_name))} {
              set lane none
            } elseif {$lane eq ""} {
              set lane $lane_of($sink_name)
            }
          }
        }
        if {$lane ne "" && $lane ne "none"} {
          set lane_of($name) $lane
          lappend queue $driver
        }
      }
    }
  }

  # Make a region and a group for each lane
  set members {}
  dict for {lane box} $lane_regions {
    set region [odb::dbRegion_create $block "lane_$lane"]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap value $box {ord::microns_to_dbu $value}]
    dict set groups $lane [odb::dbGroup_create $region "lane_$lane"]
    dict set members $lane 0
  }
  foreach name [array names lane_of] {
    [dict get $groups $lane_of($name)] addInst [$block findInst $name]
    dict incr members $lane_of($name)
  }
  dict for {lane box} $lane_regions {
    puts "place: lane $lane region ($box) holds [dict get $members $lane] cells"
  }
}

# Place for timing at the core period; ports stay where the pin script put them.
# At a density of 0.60 the centre band between the macro rows routed at 80 to 100% while the
# corners stayed empty, and long nets took detours at global route, so cells spread further.
set place_density 0.50
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
report_slack

# Take the lane regions off once the lanes are placed. The detailed placer keeps every cell out
# of a region that is not in its group, and the clones, repair buffers and tree buffers of later
# stages join no group, so it failed with DPL-0036 on 13 of them near the regions.
if {[info exists ::env(LANE_REGIONS)] && $::env(LANE_REGIONS)} {
  foreach group [$block getGroups] {
    set region [$group getRegion]
    foreach inst [$group getInsts] { $group removeInst $inst }
    odb::dbGroup_destroy $group
    if {$region ne "NULL"} { odb::dbRegion_destroy $region }
  }
  puts "place: lane regions taken off after global placement"
}

save_stage
