source flow/setup.tcl
source flow/timing.tcl
set ::clock_tree_built 1
open_stage 15_fill

# The routed database goes on unchanged unless the checks below find something, and it
# is saved before extraction, which drops the router's patches.
save_stage 16_eco

# ROUTER VIOLATIONS
proc count_violations {file} {
  set violations 0
  set report [open $file]
  foreach line [split [read $report] \n] {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $report
  return $violations
}
set violations [count_violations $flow_dir/14_detail_route.drc.rpt]

# TIMING ON EXTRACTED WIRES
# The scenes are defined first, because defining them drops the parasitics read before.
load_modes
proc time_extracted {} {
  global flow_dir platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $flow_dir/16_eco.spef
  read_spef $flow_dir/16_eco.spef
  reread_modes
  read_spef $flow_dir/16_eco.spef
}

proc worst_slack {side} {
  set worst inf
  foreach scene {ss ff ss_shift ff_shift} {
    set_mode [scene_mode $scene]
    foreach path_end [find_timing_paths -path_delay $side -scenes $scene] {
      set worst [expr {min($worst, [sta::time_sta_ui [$path_end slack]])}]
    }
  }
  set_mode func
  return $worst
}

# Worst hold slack of every endpoint under the margin, over all scenes.
proc hold_misses {margin} {
  set misses {}
  foreach scene {ss ff ss_shift ff_shift} {
    set_mode [scene_mode $scene]
    foreach path_end [find_timing_paths -path_delay min -scenes $scene -slack_max $margin \
                        -group_path_count 100000 -endpoint_path_count 1] {
      set pin [get_full_name [get_property $path_end endpoint]]
      set slack [sta::time_sta_ui [$path_end slack]]
      if {![dict exists $misses $pin] || $slack < [dict get $misses $pin]} {
        dict set misses $pin $slack
      }
    }
  }
  set_mode func
  return $misses
}

proc setup_slack {pin} {
  set worst inf
  foreach scene {ss ss_shift} {
    set_mode [scene_mode $scene]
    foreach path_end [find_timing_paths -path_delay max -scenes $scene -to [get_pins $pin]] {
      set worst [expr {min($worst, [sta::time_sta_ui [$path_end slack]])}]
    }
  }
  set_mode func
  return $worst
}

# Drivers of the nets over the slew limit at SS, scan enable included.
proc slew_drivers {} {
  release_scan_enable
  with_output_to_variable text [list report_check_types -max_slew -violators -scenes ss]
  restore_scan_enable
  set drivers {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      continue
    }
    set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      dict set drivers [[$driver getInst] getName] 1
    }
  }
  return [dict keys $drivers]
}

# The first cell back from a pin along its worst hold path that has a slower threshold
# voltage twin of the same footprint, and the setup slack through its output.
proc slower_twin {pin} {
  set best {}
  foreach scene {ff ff_shift} {
    set_mode [scene_mode $scene]
    set path_end [lindex [find_timing_paths -path_delay min -scenes $scene -to [get_pins $pin]] 0]
    if {$path_end eq ""} {
      continue
    }
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$best ne {} && $slack >= [lindex $best 0]} {
      continue
    }
    foreach point [lreverse [get_property $path_end points]] {
      set point [get_property $point pin]
      set db_pin [sta::sta_to_db_pin $point]
      if {$db_pin eq "NULL" || ![$db_pin isOutputSignal]} {
        continue
      }
      set inst [$db_pin getInst]
      set master_name [[$inst getMaster] getName]
      if {[$inst isDoNotTouch] || [string match SDF* $master_name] || [string match ICG* $master_name]} {
        continue
      }
      if {[regsub {_ASAP7_75t_(SL|L)$} $master_name {_ASAP7_75t_R} twin] && [[ord::get_db] findMaster $twin] ne "NULL"} {
        set best [list $slack $inst $twin [get_full_name $point]]
        break
      }
    }
  }
  set_mode func
  if {$best eq {}} {
    return {}
  }
  lassign $best slack inst twin output
  set room inf
  foreach scene {ss ss_shift} {
    set_mode [scene_mode $scene]
    foreach path_end [find_timing_paths -path_delay max -scenes $scene -through [get_pins $output]] {
      set room [expr {min($room, [sta::time_sta_ui [$path_end slack]])}]
    }
  }
  set_mode func
  return [list $inst $twin $room]
}

# Next drive strength of a buffer or inverter, in the same threshold voltage.
proc stronger_master {name} {
  if {![regexp {^(INV|BUF)x([0-9]+)f?_(ASAP7_75t_[A-Z]+)$} $name -> kind drive suffix]} {
    return ""
  }
  set best ""
  set best_drive inf
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp "^${kind}x(\[0-9\]+)f?_${suffix}\$" [$master getName] -> size]
          && $size > $drive && $size < $best_drive} {
        set best $master
        set best_drive $size
      }
    }
  }
  return $best
}

time_extracted
set setup_worst [worst_slack max]
set hold_worst [worst_slack min]
puts [format "ECO: setup %.1f ps, hold %.1f ps, %d router violations" $setup_worst $hold_worst $violations]

# REPAIR ROUNDS
# Each round gives every endpoint under the hold margin a delay cell in front of its
# pin, sizes up the drivers of nets over the slew limit, routes the changed nets and
# extracts again. A load taken off a net with several loads speeds up the loads that
# stay, so a round can make a new hold miss on a neighbour, and only the next
# extraction shows it. Unchanged cells are locked, so that only new and resized cells
# move.
set eco_hold_margin 9           ;# ps, 1 ps under the repair's margin
set eco_rounds 4
# Delay at FF in ps, then the cell.
set delay_cells {
  8  HB1xp67_ASAP7_75t_R
  22 HB2xp67_ASAP7_75t_R
  35 HB3xp67_ASAP7_75t_R
  45 HB4xp67_ASAP7_75t_R
}
set block [ord::get_db_block]
set count 0
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set misses [hold_misses $eco_hold_margin]
  set slow_drivers [slew_drivers]
  if {[dict size $misses] == 0 && [llength $slow_drivers] == 0} {
    break
  }
  puts "ECO: round $round, [dict size $misses] hold endpoints under $eco_hold_margin ps,\
    [llength $slow_drivers] drivers over the slew limit"

  # Delay cells sized to the miss. Under the guard "need" the setup slack at SS must stay
  # above the miss times eco_setup_ratio, because the same cell is slower there. Under
  # "cell" it must stay above the cell's own delay at SS (eco_cell_delay_ss) and
  # eco_setup_floor, and a miss whose whole margin does not fit gets the largest cell that
  # fits and still clears it.
  set inserts {}
  set swaps {}
  dict for {pin slack} $misses {
    set need [expr {$eco_hold_margin - $slack}]
    set room [setup_slack $pin]
    set cell ""
    set cell_delay 0
    foreach {delay master} $delay_cells {
      if {$eco_hold_guard eq "cell" && [dict get $eco_cell_delay_ss $master] + $eco_setup_floor > $room} {
        break
      }
      set cell $master
      set cell_delay $delay
      if {$delay >= $need} {
        break
      }
    }
    if {$eco_hold_guard eq "cell" ? ($cell eq "" || $slack + $cell_delay <= 0) : $room < $eco_setup_ratio * $need} {
      # Where no delay cell fits the setup slack and the hold slack is below zero, a cell
      # on the hold path takes its slower twin, a few ps later at FF, if the paths through
      # it keep eco_swap_room. A miss that is only under the margin stays as it is.
      if {$eco_hold_guard eq "cell" && $slack < 0} {
        lassign [slower_twin $pin] inst twin twin_room
        if {$inst ne "" && $twin_room >= $eco_swap_room && ![dict exists $swaps [$inst getName]]} {
          dict set swaps [$inst getName] $twin
          puts [format "ECO: %s takes %s for the hold miss of %.1f ps at %s, setup slack %.1f ps" \
            [$inst getName] $twin $slack $pin $twin_room]
          continue
        }
      }
      puts [format "ECO: %s keeps its hold miss of %.1f ps, setup slack %.1f ps" $pin $slack $room]
      continue
    }
    lappend inserts $pin $cell
  }
  if {$inserts eq {} && $slow_drivers eq {} && $swaps eq {}} {
    break
  }

  remove_fillers
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  dict for {name twin} $swaps {
    set inst [$block findInst $name]
    $inst swapMaster [[ord::get_db] findMaster $twin]
    $inst setPlacementStatus PLACED
  }
  foreach name $slow_drivers {
    set inst [$block findInst $name]
    set master [stronger_master [[$inst getMaster] getName]]
    if {$master eq ""} {
      puts "ECO: $name ([[$inst getMaster] getName]) has no stronger size"
      continue
    }
    $inst swapMaster $master
    $inst setPlacementStatus PLACED
    puts "ECO: $name sized up to [$master getName]"
  }
  foreach {pin cell} $inserts {
    lassign [[sta::sta_to_db_pin [get_pins $pin]] getAvgXY] found x y
    set location [list [expr {$x / double([$block getDefUnits])}] [expr {$y / double([$block getDefUnits])}]]
    insert_buffer -load_pins [get_pins $pin] -buffer_cell $cell -location $location \
      -buffer_name eco_hold_$count -net_name eco_hold_net_$count
    incr count
  }
  puts "ECO: round $round, [expr {[llength $inserts] / 2}] delay cells"
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }

  # NETS TO ROUTE AGAIN
  # Every net on a new, resized or moved cell loses its wires.
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO: round $round, [dict size $touched] nets routed again"
  global_route
  detailed_route -output_drc $flow_dir/16_eco.drc.rpt \
    -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  set violations [count_violations $flow_dir/16_eco.drc.rpt]
  filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
  global_connect
  save_stage 16_eco

  time_extracted
}

puts [format "ECO: setup %.1f ps, hold %.1f ps, %d router violations, %d delay cells" \
  [worst_slack max] [worst_slack min] $violations $count]
report_slack_table 16_eco
report_clock_figures 16_eco
report_hold_cells 16_eco
