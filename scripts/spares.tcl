set check_name spares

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

proc read_lines {path what} {
  if {![file exists $path]} {
    check_result FAIL "no $what $path"
  }
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  return $lines
}

# PLAN
# Recipes, then groups of unit, label, count, recipe and the domain of each group's flop.
# A line that is not understood fails the check rather than dropping a group unseen.
proc read_plan {path} {
  set recipes {}
  set groups {}
  set number 0
  foreach line [read_lines $path "spare plan"] {
    incr number
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line eq ""} {
      continue
    }
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "recipe" && [llength $words] > 2} {
      dict set recipes [lindex $words 1] [lrange $words 2 end]
      continue
    }
    if {[lindex $words 0] eq "group" && [llength $words] > 5} {
      lassign $words - unit label count recipe
      set domains [lrange $words 5 end]
      if {![string is integer -strict $count] || [llength $domains] != $count} {
        check_result FAIL "line $number of $path gives $count groups and [llength $domains] domains"
      }
      if {![dict exists $recipes $recipe]} {
        check_result FAIL "line $number of $path names no known recipe: $recipe"
      }
      lappend groups [list $unit $label $recipe $domains]
      continue
    }
    check_result FAIL "unparsed line $number of $path: $line"
  }
  if {$groups eq {}} {
    check_result FAIL "no groups in $path"
  }
  return [list $recipes $groups]
}

proc read_boxes {path} {
  set number {[-+]?[0-9]*\.?[0-9]+}
  set boxes {}
  foreach line [read_lines $path "unit regions"] {
    if {[regexp {^\s*(#.*)?$} $line] || [regexp {^\s*bound\s} $line]} {
      continue
    }
    if {![regexp "^\\s*(\\S+)\\s+($number)\\s+($number)\\s+($number)\\s+($number)\\s*(#.*)?\$" \
            $line -> name x0 y0 x1 y1]} {
      check_result FAIL "unparsed line of $path: [string trim $line]"
    }
    dict lappend boxes $name [list $x0 $y0 $x1 $y1]
  }
  return $boxes
}

proc inside_boxes {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 - 1e-6 && $x <= $x1 + 1e-6 && $y >= $y0 - 1e-6 && $y <= $y1 + 1e-6} {
      return 1
    }
  }
  return 0
}

proc is_buffer {master_name} {
  return [regexp {^(BUF|INV|HB)} $master_name]
}

# CLOCK ROOTS
# The test mux of a domain is the one cell that its port reaches through clock buffers,
# and its output net is the domain's root.
proc domain_mux {block domain} {
  set bterm [$block findBTerm $domain]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return ""
  }
  set found {}
  set queue [list [$bterm getNet]]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![is_buffer [[$inst getMaster] getName]]} {
        dict set found [$inst getName] $inst
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  if {[dict size $found] != 1} {
    return ""
  }
  return [lindex [dict values $found] 0]
}

# Walks back from a clock pin through buffers and inverters. Returns the instance that
# ends the walk and the number of inversions on the way.
proc clock_source {iterm} {
  set net [$iterm getNet]
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return [list "" $inversions]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list "" $inversions]
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {![is_buffer $master_name]} {
      return [list $inst $inversions]
    }
    if {[string match INV* $master_name]} {
      incr inversions
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list "" $inversions]
}

# Walks forward from a net through buffers and inverters. Returns the pins that end the walk.
proc net_loads {net} {
  set loads {}
  set queue [list $net]
  for {set depth 0} {$depth < 64 && [llength $queue] > 0} {incr depth} {
    set next {}
    foreach net $queue {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_buffer [[$inst getMaster] getName]]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        } else {
          lappend loads $iterm
        }
      }
      foreach bterm [$net getBTerms] {
        lappend loads $bterm
      }
    }
    set queue $next
  }
  return $loads
}

# SCAN PINS OF A SPARE FLOP
# A spare scan flop is on a chain: its enable comes from the scan_en port and its output
# reaches only the next scan input, a lockup latch or the gate of a scan output.
proc scan_pin_fault {iterm} {
  set net [$iterm getNet]
  set pin [[$iterm getMTerm] getName]
  if {$net eq "NULL"} {
    return "[pin_name $iterm] is on no net, not on a scan chain"
  }
  if {$pin eq "SE"} {
    set walk $net
    for {set depth 0} {$depth < 64} {incr depth} {
      if {[llength [$walk getBTerms]] > 0} {
        break
      }
      set output [$walk getFirstOutput]
      if {$output eq "NULL" || ![is_buffer [[[$output getInst] getMaster] getName]]} {
        return "[pin_name $iterm] is on [$net getName], which does not come from the port scan_en"
      }
      set walk [[[$output getInst] findITerm A] getNet]
    }
    if {[lsearch [lmap bterm [$walk getBTerms] {$bterm getName}] scan_en] < 0} {
      return "[pin_name $iterm] is on [$net getName], which does not come from the port scan_en"
    }
    return ""
  }
  if {$pin eq "SI"} {
    if {[string match spare_*_tie [$net getName]]} {
      return "[pin_name $iterm] is still on its tie net, not on a scan chain"
    }
    return ""
  }
  foreach load [net_loads $net] {
    if {[catch {$load getMTerm}]} {
      if {![string match scan_out* [$load getName]]} {
        return "[pin_name $iterm] reaches the port [$load getName], not a scan output"
      }
      continue
    }
    set load_pin [[$load getMTerm] getName]
    set load_name [string map {\\ {}} [[$load getInst] getName]]
    if {$load_pin ne "SI" && ![string match scan_lockup_* $load_name] && ![string match scan_out_gate_* $load_name]} {
      return "[pin_name $iterm] reaches [pin_name $load], not the next scan input"
    }
  }
  return ""
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

run_check {
  set platform_dir [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
  set layout [setting CHECK_DEF build/flow/final.def]
  set plan_file [setting CHECK_SPARE_PLAN flow/spare_plan.txt]
  set regions_file [setting CHECK_REGIONS flow/unit_regions.txt]
  set used_file [setting SPARES_USED ""]
  set suffix _ASAP7_75t_L
  set flop_master [setting CHECK_SPARE_FLOP DFFHQNx1]$suffix
  set scan_spares [string match SDFH* $flop_master]

  lassign [read_plan $plan_file] recipes groups
  set boxes [read_boxes $regions_file]
  set used {}
  if {$used_file ne ""} {
    foreach line [read_lines $used_file "list of used spares"] {
      set line [string trim [regsub {#.*$} $line ""]]
      if {$line ne ""} {
        dict set used $line 1
      }
    }
  }

  # PLANNED SPARES
  # name, master, group prefix, unit, domain of the group's flop
  set planned {}
  foreach group $groups {
    lassign $group unit label recipe domains
    if {![dict exists $boxes $unit]} {
      check_result FAIL "no boxes of $unit in $regions_file"
    }
    set index 0
    foreach domain $domains {
      set prefix [format "spare_%s_%02d" $label $index]
      incr index
      set kind_count {}
      foreach cell [dict get $recipes $recipe] {
        set kind [string tolower [regsub {x[0-9]+$} $cell ""]]
        dict incr kind_count $kind
        dict set planned ${prefix}_${kind}_[expr {[dict get $kind_count $kind] - 1}] \
          [list $cell$suffix $prefix $unit $domain $kind]
      }
      dict set planned ${prefix}_dff_0 [list $flop_master $prefix $unit $domain dff]
    }
  }
  foreach name [dict keys $used] {
    if {![dict exists $planned $name]} {
      check_result FAIL "$used_file names $name, which is no planned spare"
    }
  }

  # LAYOUT
  if {![file exists $layout] || [file size $layout] == 0} {
    check_result FAIL "no layout $layout"
  }
  set database [string match *.odb $layout]
  if {$database} {
    read_db $layout
  } else {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
      read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform_dir/lef/fakeregfile_128x64.lef
    read_def $layout
  }
  set block [ord::get_db_block]
  if {$block eq "NULL" || $block eq ""} {
    check_result FAIL "no block in $layout"
  }
  set dbu [$block getDefUnits]

  set muxes {}
  foreach domain [lsort -unique [lmap item [dict values $planned] {lindex $item 3}]] {
    set mux [domain_mux $block $domain]
    if {$mux eq ""} {
      check_result FAIL "no single test mux behind the clock port $domain"
    }
    dict set muxes $domain $mux
  }

  # EACH SPARE
  set failures {}
  set rows {}
  set unused_count 0
  foreach name [dict keys $planned] {
    lassign [dict get $planned $name] master_name prefix unit domain kind
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend failures "missing spare $name ($master_name)"
      continue
    }
    set actual [[$inst getMaster] getName]
    if {$actual ne $master_name} {
      lappend failures "$name is $actual, planned $master_name"
    }
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED}} {
      lappend failures "$name is not placed"
    } else {
      set box [$inst getBBox]
      set x0 [expr {[$box xMin] / double($dbu)}]
      set y0 [expr {[$box yMin] / double($dbu)}]
      set x1 [expr {[$box xMax] / double($dbu)}]
      set y1 [expr {[$box yMax] / double($dbu)}]
      set unit_boxes [dict get $boxes $unit]
      if {![inside_boxes $x0 $y0 $unit_boxes] || ![inside_boxes $x1 $y0 $unit_boxes]
          || ![inside_boxes $x0 $y1 $unit_boxes] || ![inside_boxes $x1 $y1 $unit_boxes]} {
        lappend failures [format "%s at (%.3f, %.3f) lies outside the boxes of %s" $name $x0 $y0 $unit]
      }
    }
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set tie_name ${prefix}_tie
    set is_used [dict exists $used $name]

    # PINS
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
      if {[$mterm getSigType] eq "CLOCK"} {
        lassign [clock_source $iterm] source inversions
        set mux [dict get $muxes $domain]
        if {$source eq ""} {
          lappend failures "[pin_name $iterm] is not on a clock tree"
        } elseif {[$source getName] ne [$mux getName]} {
          lappend failures "[pin_name $iterm] reaches [$source getName] ([[$source getMaster] getName]),\
            not the $domain root at [$mux getName]"
        } elseif {$inversions % 2} {
          lappend failures "[pin_name $iterm] sees $domain inverted"
        }
        continue
      }
      if {$scan_spares && $kind eq "dff" && !$is_used && [$mterm getName] in {SI SE QN}} {
        set fault [scan_pin_fault $iterm]
        if {$fault ne ""} {
          lappend failures $fault
        }
        continue
      }
      if {[$iterm isInputSignal]} {
        if {$is_used && ($net_name eq "" || $net_name eq $tie_name)} {
          lappend failures "used spare [pin_name $iterm] is [expr {$net_name eq "" ? "on no net" : "still on its tie net"}]"
        } elseif {!$is_used && $net_name ne $tie_name} {
          lappend failures "[pin_name $iterm] is [expr {$net_name eq "" ? "on no net" : "on $net_name"}],\
            not on its tie net $tie_name"
        }
      } elseif {[$iterm isOutputSignal]} {
        if {$kind eq "tielo"} {
          if {!$is_used && $net_name ne $tie_name} {
            lappend failures "tie cell [pin_name $iterm] drives [expr {$net_name eq "" ? "no net" : $net_name}],\
              not $tie_name"
          }
        } elseif {$is_used && $net_name eq ""} {
          lappend failures "used spare [pin_name $iterm] is left open"
        } elseif {!$is_used && $net_name ne ""} {
          lappend failures "[pin_name $iterm] drives $net_name, not left open"
        }
      }
    }
    if {!$is_used} {
      incr unused_count
    }
    lappend rows [list $unit $kind $master_name $area $is_used $domain]
  }

  # TIE NETS
  # A tie net reaches its own group and nothing else, so no design pin hangs on a spare tie.
  foreach prefix [lsort -unique [lmap item [dict values $planned] {lindex $item 1}]] {
    set net [$block findNet ${prefix}_tie]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![string match ${prefix}_* [[$iterm getInst] getName]]} {
        lappend failures "tie net ${prefix}_tie reaches [pin_name $iterm] outside its group"
      }
    }
    foreach bterm [$net getBTerms] {
      lappend failures "tie net ${prefix}_tie reaches the port [$bterm getName]"
    }
  }

  # SPARES OFF THE PLAN
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match spare_* $name] && ![dict exists $planned $name]} {
      lappend failures "$name is no planned spare"
    }
  }

  # DONT TOUCH
  # Only a database keeps the flag, so it is read where the layout is one.
  set marks "dont_touch not in a DEF"
  if {$database} {
    set unmarked 0
    foreach name [dict keys $planned] {
      lassign [dict get $planned $name] master_name prefix unit domain kind
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [dict exists $used $name]} {
        continue
      }
      if {$kind ne "dff" && ![$inst isDoNotTouch]} {
        lappend failures "$name is not dont_touch"
        incr unmarked
      }
      if {$kind eq "tielo"} {
        set net [$block findNet ${prefix}_tie]
        if {$net ne "NULL" && ![$net isDoNotTouch]} {
          lappend failures "tie net ${prefix}_tie is not dont_touch"
          incr unmarked
        }
      }
    }
    set marks [expr {$unmarked == 0 ? "dont_touch on every gate, tie and tie net" : "$unmarked without dont_touch"}]
  }

  # TABLES
  set regions {}
  set kinds {}
  foreach row $rows {
    lassign $row unit kind master_name area is_used domain
    foreach {table key} [list regions $unit kinds [list $kind $master_name]] {
      if {![dict exists [set $table] $key]} {
        dict set $table $key {0 0.0 0 {}}
      }
      lassign [dict get [set $table] $key] count total unused domains
      if {$kind eq "dff"} {
        dict incr domains $domain
      }
      dict set $table $key [list [incr count] [expr {$total + $area}] [expr {$unused + !$is_used}] $domains]
    }
  }
  set total_count 0
  set total_area 0.0
  puts "Spares by region"
  puts [format "%-12s %6s %6s %9s %7s  %s" region groups cells "area um2" unused flops]
  set units {}
  foreach group $groups {
    if {[lindex $group 0] ni $units} {
      lappend units [lindex $group 0]
    }
  }
  foreach unit $units {
    if {![dict exists $regions $unit]} {
      continue
    }
    lassign [dict get $regions $unit] count area unused domains
    set group_count 0
    foreach group $groups {
      if {[lindex $group 0] eq $unit} {
        incr group_count [llength [lindex $group 3]]
      }
    }
    set flops [join [lmap {domain n} $domains {format "%d %s" $n $domain}] ", "]
    puts [format "%-12s %6d %6d %9.2f %7d  %s" $unit $group_count $count $area $unused $flops]
    incr total_count $count
    set total_area [expr {$total_area + $area}]
  }
  set group_total [llength [lsort -unique [lmap item [dict values $planned] {lindex $item 1}]]]
  puts [format "%-12s %6d %6d %9.2f %7d" all $group_total $total_count $total_area $unused_count]
  puts ""
  puts "Spares by kind"
  puts [format "%-7s %-22s %6s %9s %7s" kind master cells "area um2" unused]
  foreach key [lsort -index 0 [dict keys $kinds]] {
    lassign $key kind master_name
    lassign [dict get $kinds $key] count area unused
    puts [format "%-7s %-22s %6d %9.2f %7d" $kind $master_name $count $area $unused]
  }
  puts ""

  set figure [format "%d of %d planned spares in %d groups, %.1f um2, %d unused, %d used, %s" \
    $total_count [dict size $planned] $group_total $total_area $unused_count \
    [expr {$total_count - $unused_count}] $marks]
  if {[llength $failures] > 0} {
    foreach failure $failures {
      puts "FAIL $failure"
    }
    set shown [lrange $failures 0 2]
    if {[llength $failures] > 3} {
      lappend shown "and [expr {[llength $failures] - 3}] more"
    }
    check_result FAIL "$figure; [llength $failures] [expr {[llength $failures] == 1 ? "finding" : "findings"}]: [join $shown {, }]"
  }
  check_result PASS $figure
}
