source flow/setup.tcl
source flow/units.tcl
open_stage 6_pdn

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# The tie on the unstitched scan inputs is left alone, so the placer adds no buffers to it.
set_dont_touch [get_nets scan_tie_lo]

# UNIT REGIONS
# Each unit is held to its boxes while the cells find their places, so that the lanes
# stand in columns over their ports in SIMD order and the merge stays between them.
# The regions go again before repair, so later buffers and moves are not held back.
set regions {}
set file [open $unit_regions_file]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*(#|$|bound\s)} $line]} {
    continue
  }
  lassign $line name x0 y0 x1 y1
  if {![dict exists $regions $name]} {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    dict set regions $name [list $region [odb::dbGroup_create $region $name]]
  }
  odb::dbBox_create [lindex [dict get $regions $name] 0] \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}
close $file

set unit [assign_units $block]
set members {}
foreach {name choice} $unit {
  set group_name [expr {[lane_of_unit $choice] ne "" ? [lane_of_unit $choice] : $choice}]
  if {[regexp {^lane\\?\[([0-9]+)\\?\]\.u_window\.head} $name -> lane]
      && [dict exists $regions "lane\[$lane\].head"]} {
    set group_name "lane\[$lane\].head"
  }
  if {[dict exists $regions $group_name]} {
    [lindex [dict get $regions $group_name] 1] addInst [$block findInst $name]
    dict incr members $group_name
  }
}
foreach {name count} $members {
  puts "Regions: $count cells in $name"
}

global_placement -timing_driven -routability_driven -density $place_density

# UNITS AS PLACED
proc report_units {unit regions} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set sums {}
  foreach {name choice} $unit {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set group_name [expr {[lane_of_unit $choice] ne "" ? [lane_of_unit $choice] : $choice}]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    dict lappend sums $group_name [list $x $y]
  }
  foreach group_name [lsort [dict keys $sums]] {
    set points [dict get $sums $group_name]
    set sx 0.0
    set sy 0.0
    foreach point $points {
      set sx [expr {$sx + [lindex $point 0]}]
      set sy [expr {$sy + [lindex $point 1]}]
    }
    puts [format "Units: %-12s %6d cells, centroid (%.1f, %.1f)" $group_name [llength $points] \
      [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
  }
}
report_units $unit $regions

foreach {name items} $regions {
  lassign $items region group
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 7_global_place
