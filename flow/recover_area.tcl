# AREA RECOVERY
# Repair sizes cells up for the worst paths of the moment and never takes a size back once
# the paths around it have settled. Each logic cell whose worst setup slack still exceeds
# the margin is sized down within its own Vt, one step at a time, and a step is taken back
# where the slack through the cell falls under the margin, its hold slack under the hold
# margin, or its output slew over the limit. Clock, hold, spare, scan and tie cells stay.

proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  return [expr {[$master getWidth] * [$master getHeight]}]
}

proc vt_of {name} {
  regexp {_ASAP7_75t_([A-Z]+)$} $name -> vt
  return $vt
}

proc barred_cell {name} {
  foreach pattern $::dont_use_cells {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Smaller masters of the same function and Vt, largest first.
proc smaller_masters {name} {
  set cell [lindex [get_lib_cells */$name] 0]
  set area [master_area $name]
  set found {}
  foreach equivalent [sta::find_equiv_cells $cell] {
    set other [get_name $equivalent]
    if {$other eq $name || [vt_of $other] ne [vt_of $name] || [barred_cell $other]} {
      continue
    }
    set other_area [master_area $other]
    if {$other_area < $area} {
      lappend found [list $other $other_area]
    }
  }
  return [lmap entry [lsort -real -decreasing -index 1 -unique $found] {lindex $entry 0}]
}

proc cell_slacks {name} {
  set setup inf
  set hold inf
  set slew 0.0
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set pin_setup [get_property $pin slack_max]
    set pin_hold [get_property $pin slack_min]
    if {$pin_setup ne "" && $pin_setup ne "INF" && $pin_setup < $setup} {
      set setup $pin_setup
    }
    if {$pin_hold ne "" && $pin_hold ne "INF" && $pin_hold < $hold} {
      set hold $pin_hold
    }
    if {[get_property $pin direction] eq "output"} {
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
  }
  return [list $setup $hold $slew]
}

proc recover_area {setup_margin hold_margin slew_limit} {
  set block [ord::get_db_block]
  set candidates {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch]
        || [regexp {^(spare_|clkbuf|clkload|hold|eco_hold|scan_|staging_clock|TAP|PHY)} $name]
        || [regexp {(_rclk_buffer|_wclk_buffer|_icg_buffer|_sram_trunk|_root_buffer)$} $name]
        || [regexp {^(ICG|SDF|DFF|DLL|TIE|HB|TAPCELL)} $master]} {
      continue
    }
    set on_clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set on_clock 1
      }
    }
    if {$on_clock || [smaller_masters $master] eq {}} {
      continue
    }
    lassign [cell_slacks $name] setup hold slew
    if {$setup > $setup_margin} {
      lappend candidates [list $name $setup]
    }
  }
  puts [format "Area recovery: %d candidates with more than %.0f ps of setup slack" \
    [llength $candidates] $setup_margin]

  set resized 0
  set taken_back 0
  set saved 0.0
  foreach entry [lsort -real -decreasing -index 1 $candidates] {
    set name [lindex $entry 0]
    set inst [$block findInst $name]
    foreach smaller [smaller_masters [[$inst getMaster] getName]] {
      set before [[$inst getMaster] getName]
      replace_cell $name $smaller
      lassign [cell_slacks $name] setup hold slew
      if {$setup < $setup_margin || $hold < $hold_margin || $slew > $slew_limit} {
        replace_cell $name $before
        incr taken_back
        break
      }
      set saved [expr {$saved + [master_area $before] - [master_area $smaller]}]
      incr resized
    }
  }
  set dbu [$block getDefUnits]
  puts [format "Area recovery: %d steps down, %d taken back, %.1f um2 saved" \
    $resized $taken_back [expr {$saved / $dbu / $dbu}]]
}
