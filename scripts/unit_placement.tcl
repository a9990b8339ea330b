set check_name unit_placement

# The layout session reads Liberty and constraints, which this check does not need, so its
# three small procs are repeated here.
proc check_result {verdict figure} {
  global check_name
  puts "CHECK $check_name $verdict $figure"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc run_check {body} {
  if {[catch {uplevel 1 $body} message]} {
    puts stderr $::errorInfo
    check_result FAIL "error: [lindex [split $message \n] 0]"
  }
}

# REGIONS AND BOUNDS
# Every line must be a box, a bound, a comment or blank. Anything else fails the check
# rather than dropping a box or a bound unseen.
proc read_regions {path} {
  if {![file exists $path]} {
    check_result FAIL "no unit regions $path"
  }
  set number {[-+]?[0-9]*\.?[0-9]+}
  set boxes {}
  set bounds {}
  set file [open $path]
  set number_of_line 0
  foreach line [split [read $file] \n] {
    incr number_of_line
    if {[regexp {^\s*(#.*)?$} $line]} {
      continue
    }
    if {[regexp "^\\s*bound\\s+(\\w+)\\s+($number)\\s*(#.*)?\$" $line -> name value]} {
      dict set bounds $name $value
      continue
    }
    if {[regexp "^\\s*(\[^\\s#\]+)\\s+($number)\\s+($number)\\s+($number)\\s+($number)\\s*(#.*)?\$" \
           $line -> name x0 y0 x1 y1]} {
      if {$x1 <= $x0 || $y1 <= $y0} {
        close $file
        check_result FAIL "empty box on line $number_of_line of $path"
      }
      dict lappend boxes $name [list $x0 $y0 $x1 $y1]
      continue
    }
    close $file
    check_result FAIL "unparsed line $number_of_line of $path: [string trim $line]"
  }
  close $file
  return [list $boxes $bounds]
}

proc inside_boxes {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

proc centroid {sums group} {
  lassign [dict get $sums $group] count area_sum x_sum y_sum
  return [list [expr {$x_sum / $area_sum}] [expr {$y_sum / $area_sum}]]
}

run_check {
  set platform_dir [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
  set layout_def [setting CHECK_DEF build/flow/final.def]
  set regions_file [setting CHECK_REGIONS flow/unit_regions.txt]
  set lanes {0 1 2 3}

  lassign [read_regions $regions_file] boxes bounds
  foreach name {lane_share merge_distance drain_axi regs_edge timestamp_edge} {
    if {![dict exists $bounds $name]} {
      check_result FAIL "no bound $name in $regions_file"
    }
  }

  # LANE COLUMNS
  # A lane's column holds every box of that lane, a head strip included.
  source flow/units.tcl
  set columns {}
  set lanes_top ""
  dict for {name unit_boxes} $boxes {
    set lane [lane_of_unit $name]
    if {$lane eq ""} {
      continue
    }
    dict lappend columns $lane {*}$unit_boxes
    foreach box $unit_boxes {
      if {$lanes_top eq "" || [lindex $box 3] > $lanes_top} {
        set lanes_top [lindex $box 3]
      }
    }
  }
  foreach k $lanes {
    if {![dict exists $columns "lane\[$k\]"]} {
      check_result FAIL "no box for lane\[$k\] in $regions_file"
    }
  }

  # LAYOUT
  if {![file exists $layout_def]} {
    check_result FAIL "no layout $layout_def"
  }
  if {[file size $layout_def] == 0} {
    check_result FAIL "empty layout $layout_def"
  }
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/fakeregfile_128x64.lef
  read_def $layout_def

  set block [ord::get_db_block]
  if {$block eq "NULL" || $block eq ""} {
    check_result FAIL "no block in $layout_def"
  }
  set dbu [$block getDefUnits]
  if {[llength [$block getRows]] == 0} {
    check_result FAIL "no rows in $layout_def"
  }
  set core [$block getCoreArea]
  set core_west [expr {[$core xMin] / double($dbu)}]
  set core_east [expr {[$core xMax] / double($dbu)}]

  # AXI PINS
  set axi_west ""
  set axi_east ""
  foreach bterm [$block getBTerms] {
    if {![string match axi_* [$bterm getName]]} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        if {$axi_west eq "" || $x < $axi_west} {
          set axi_west $x
        }
        if {$axi_east eq "" || $x > $axi_east} {
          set axi_east $x
        }
      }
    }
  }
  if {$axi_west eq ""} {
    check_result FAIL "no placed axi_ pins in $layout_def"
  }
  set axi_centre [expr {($axi_west + $axi_east) / 2.0}]

  # CELLS BY UNIT AND BY LANE
  # Each group keeps its count, area, area-weighted position and, for a lane, the count of
  # cells whose centre lies in its own column.
  set unit [assign_units $block]
  if {[dict size $unit] == 0} {
    check_result FAIL "no placed cells with a unit in $layout_def"
  }
  set sums {}
  foreach {name choice} $unit {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set area [expr {([$box xMax] - [$box xMin]) * double([$box yMax] - [$box yMin]) / $dbu / $dbu}]
    set groups [list $choice]
    set lane [lane_of_unit $choice]
    if {$lane ne ""} {
      lappend groups $lane
    }
    foreach group $groups {
      if {![dict exists $sums $group]} {
        dict set sums $group {0 0.0 0.0 0.0 0}
      }
      lassign [dict get $sums $group] count area_sum x_sum y_sum inside
      incr count
      set area_sum [expr {$area_sum + $area}]
      set x_sum [expr {$x_sum + $area * $x}]
      set y_sum [expr {$y_sum + $area * $y}]
      if {$group eq $lane && [inside_boxes $x $y [dict get $columns $lane]]} {
        incr inside
      }
      dict set sums $group [list $count $area_sum $x_sum $y_sum $inside]
    }
  }

  set failures {}
  set missing {}
  foreach group {lane[0] lane[1] lane[2] lane[3] lane[1].u_window lane[2].u_window
                 u_merge u_drain u_regs u_timestamp} {
    if {![dict exists $sums $group] || [lindex [dict get $sums $group] 1] <= 0} {
      lappend missing $group
    }
  }
  if {[llength $missing] > 0} {
    check_result FAIL "no cells of [join $missing {, }] in $layout_def"
  }

  # LANES
  set least_share ""
  set previous_x ""
  foreach k $lanes {
    set lane "lane\[$k\]"
    lassign [dict get $sums $lane] count area_sum x_sum y_sum inside
    lassign [centroid $sums $lane] x y
    set share [expr {double($inside) / $count}]
    puts [format "%-9s %6d cells  centroid (%6.1f, %5.1f)  in own column %.3f" $lane $count $x $y $share]
    if {$least_share eq "" || $share < $least_share} {
      set least_share $share
    }
    if {$share < [dict get $bounds lane_share]} {
      lappend failures [format "%s share %.3f below %s" $lane $share [dict get $bounds lane_share]]
    }
    if {![inside_boxes $x $y [dict get $columns $lane]]} {
      lappend failures "$lane centroid outside its column"
    }
    if {$previous_x ne "" && $x <= $previous_x} {
      lappend failures [format "lane order: lane\[%d\] at x %.1f not east of lane\[%d\] at x %.1f" \
        $k $x [expr {$k - 1}] $previous_x]
    }
    set previous_x $x
  }

  # MERGE
  lassign [centroid $sums u_merge] merge_x merge_y
  lassign [centroid $sums lane\[1\].u_window] x1 y1
  lassign [centroid $sums lane\[2\].u_window] x2 y2
  set middle_x [expr {($x1 + $x2) / 2.0}]
  set middle_y [expr {($y1 + $y2) / 2.0}]
  set merge_distance [expr {hypot($merge_x - $middle_x, $merge_y - $middle_y)}]
  puts [format "u_merge   %6d cells  centroid (%6.1f, %5.1f)  %.1f um from the middle of windows 1 and 2 (%.1f, %.1f), limit %s" \
    [lindex [dict get $sums u_merge] 0] $merge_x $merge_y $merge_distance $middle_x $middle_y \
    [dict get $bounds merge_distance]]
  if {$merge_distance > [dict get $bounds merge_distance]} {
    lappend failures [format "merge %.1f um from the windows" $merge_distance]
  }

  # DRAIN
  lassign [centroid $sums u_drain] drain_x drain_y
  set drain_axi [expr {abs($drain_x - $axi_centre)}]
  puts [format "u_drain   %6d cells  centroid (%6.1f, %5.1f)  %.1f um in x from the AXI pins at x %.1f, limit %s; lanes end at y %.1f" \
    [lindex [dict get $sums u_drain] 0] $drain_x $drain_y $drain_axi $axi_centre \
    [dict get $bounds drain_axi] $lanes_top]
  if {$drain_axi > [dict get $bounds drain_axi]} {
    lappend failures [format "drain %.1f um from the AXI pins" $drain_axi]
  }
  if {$drain_y < $lanes_top} {
    lappend failures [format "drain at y %.1f south of the lanes' top %.1f" $drain_y $lanes_top]
  }

  # REGISTERS AND TIMESTAMP
  lassign [centroid $sums u_regs] regs_x regs_y
  set regs_edge [expr {abs($core_east - $regs_x)}]
  puts [format "u_regs    %6d cells  centroid (%6.1f, %5.1f)  %.1f um from the east core edge at x %.1f, limit %s" \
    [lindex [dict get $sums u_regs] 0] $regs_x $regs_y $regs_edge $core_east [dict get $bounds regs_edge]]
  if {$regs_edge > [dict get $bounds regs_edge]} {
    lappend failures [format "registers %.1f um from the east edge" $regs_edge]
  }

  lassign [centroid $sums u_timestamp] timestamp_x timestamp_y
  set timestamp_edge [expr {abs($timestamp_x - $core_west)}]
  puts [format "u_timestamp %4d cells  centroid (%6.1f, %5.1f)  %.1f um from the west core edge at x %.1f, limit %s" \
    [lindex [dict get $sums u_timestamp] 0] $timestamp_x $timestamp_y $timestamp_edge $core_west \
    [dict get $bounds timestamp_edge]]
  if {$timestamp_edge > [dict get $bounds timestamp_edge]} {
    lappend failures [format "timestamp %.1f um from the west edge" $timestamp_edge]
  }

  # SPARES
  # Spare cells take no unit, so they stand apart from every unit's share and centroid.
  set spare_count 0
  set spare_area 0.0
  foreach inst [$block getInsts] {
    if {[is_spare [$inst getName]]} {
      set box [$inst getBBox]
      incr spare_count
      set spare_area [expr {$spare_area + ([$box xMax] - [$box xMin]) * double([$box yMax] - [$box yMin]) / $dbu / $dbu}]
    }
  }
  puts [format "spares    %6d cells  %.1f um2 in no unit" $spare_count $spare_area]

  set figure [format "least lane share %.3f, merge %.1f um, drain %.1f um, registers %.1f um, timestamp %.1f um,\
    %d spares apart" $least_share $merge_distance $drain_axi $regs_edge $timestamp_edge $spare_count]
  if {[llength $failures] > 0} {
    check_result FAIL "$figure; [join $failures {, }]"
  }
  check_result PASS $figure
}
