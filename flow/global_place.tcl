source flow/setup.tcl
source flow/units.tcl
open_stage 6_pdn

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# The tie on the unstitched scan inputs is left alone, so the placer adds no buffers to it.
set_dont_touch [get_nets scan_tie_lo]

# CLOCK ROOTS
# The test mux of each functional clock is the root of its tree. Left to the unit
# assignment, all four muxes took the registers' unit from their scan_out_mode
# neighbours and stood in the east strip, so sclk ran 91 um from its pin through three
# buffers to the mux and its tree started at the east edge. Each mux is now set beside
# its clock pin before the cells are placed and held there while they find their
# places, so it joins no unit and the pin drives one cell over a short wire.
proc clock_root_insts {block clocks} {
  set roots {}
  foreach clock $clocks {
    set bterm [$block findBTerm $clock]
    if {$bterm eq "NULL"} {
      error "Clock roots: no port $clock"
    }
    set insts {}
    foreach iterm [[$bterm getNet] getITerms] {
      dict set insts [[$iterm getInst] getName] [$iterm getInst]
    }
    if {[dict size $insts] != 1} {
      error "Clock roots: $clock reaches [dict size $insts] cells, not one test mux"
    }
    dict set roots $clock [lindex [dict values $insts] 0]
  }
  return $roots
}

proc place_clock_root {block clock inst} {
  set bterm [$block findBTerm $clock]
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  # The row segment nearest the pin (rows are cut at the SRAMs), and the site nearest
  # the pin in that segment.
  set best_row ""
  set best_distance inf
  foreach row [$block getRows] {
    set box [$row getBBox]
    set gap_x [expr {max([$box xMin] - $pin_x, $pin_x - ([$box xMax] - $width), 0)}]
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $pin_y) + $gap_x}]
    if {$distance < $best_distance} {
      set best_row $row
      set best_distance $distance
    }
  }
  set box [$best_row getBBox]
  set y [$box yMin]
  set site [[$best_row getSite] getWidth]
  set x_low [$box xMin]
  set x_high [expr {[$box xMax] - $width}]
  set x [expr {min(max(round($pin_x - $width / 2.0), $x_low), $x_high)}]
  set x [expr {$x_low + (($x - $x_low) / $site) * $site}]
  # Out of the SRAM halos, to the nearer side.
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    set halo [$macro getHalo]
    set mbox [$macro getBBox]
    set left [expr {[$mbox xMin] - ($halo eq "NULL" ? 0 : [$halo xMin])}]
    set right [expr {[$mbox xMax] + ($halo eq "NULL" ? 0 : [$halo xMax])}]
    set bottom [expr {[$mbox yMin] - ($halo eq "NULL" ? 0 : [$halo yMin])}]
    set top [expr {[$mbox yMax] + ($halo eq "NULL" ? 0 : [$halo yMax])}]
    if {$x + $width <= $left || $x >= $right || $y + $height <= $bottom || $y >= $top} {
      continue
    }
    set to_left [expr {$left - $width - $x_low}]
    set to_right [expr {$right - $x_low}]
    set to_left [expr {$x_low + ($to_left / $site) * $site}]
    set to_right [expr {$x_low + (($to_right + $site - 1) / $site) * $site}]
    set x [expr {abs($to_left - $x) <= abs($to_right - $x) ? $to_left : $to_right}]
  }
  $inst setOrient [$best_row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
  set dbu [$block getDefUnits]
  puts [format "Clock roots: %s mux %s at (%.3f, %.3f), pin at (%.3f, %.3f)" $clock [$inst getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]]
}

set clock_roots [clock_root_insts $block {sclk fclk tclk pclk}]
foreach {clock inst} $clock_roots {
  place_clock_root $block $clock $inst
}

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

foreach {clock inst} $clock_roots {
  $inst setPlacementStatus PLACED
}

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

# SPARE CELLS
source flow/spares.tcl

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 7_global_place
