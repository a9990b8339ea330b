# UNIT OF AN INSTANCE
# Registers and instantiated cells keep their hierarchical names, so they give their unit
# directly. Synthesis leaves the gates between them with plain numbered names, and those
# take the unit of the named cells around them, one ring of neighbours at a time.
proc unit_of_name {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^(lane\[[0-9]+\])\.(u_[A-Za-z0-9_]+)} $name -> lane part]} {
    return $lane.$part
  }
  if {[regexp {^(u_[A-Za-z0-9_]+)[.]} $name -> unit]} {
    return $unit
  }
  return ""
}

# Spare cells belong to no unit. They neither take a unit nor vote for their neighbours.
proc is_spare {name} {
  return [string match spare_* [string map {\\ {}} $name]]
}

proc lane_of_unit {unit} {
  if {[regexp {^(lane\[[0-9]+\])} $unit -> lane]} {
    return $lane
  }
  return ""
}

# A gate between two or more lanes belongs to the unit outside the lanes that it also
# touches (the timestamp or the registers fanning out), or else to the merge, whose
# compare and select logic is the only logic that joins the lanes.
proc assign_units {block {fanout_limit 32}} {
  set unit {}
  set unknown {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED FIXED}} {
      continue
    }
    set name [$inst getName]
    if {[is_spare $name]} {
      continue
    }
    set named [unit_of_name $name]
    if {$named ne ""} {
      dict set unit $name $named
    } else {
      dict set unknown $name 1
    }
  }

  set neighbours {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set members {}
    foreach iterm [$net getITerms] {
      if {![is_spare [[$iterm getInst] getName]]} {
        lappend members [[$iterm getInst] getName]
      }
    }
    set members [lsort -unique $members]
    if {[llength $members] < 2 || [llength $members] > $fanout_limit + 1} {
      continue
    }
    foreach name $members {
      if {[dict exists $unknown $name]} {
        dict lappend neighbours $name {*}$members
      }
    }
  }

  while {[dict size $unknown] > 0} {
    set decided {}
    foreach name [dict keys $unknown] {
      if {![dict exists $neighbours $name]} {
        continue
      }
      set votes {}
      foreach other [dict get $neighbours $name] {
        if {$other ne $name && [dict exists $unit $other]} {
          dict incr votes [dict get $unit $other]
        }
      }
      if {[dict size $votes] == 0} {
        continue
      }
      set lanes {}
      set outside {}
      foreach {choice count} $votes {
        set lane [lane_of_unit $choice]
        if {$lane ne ""} {
          dict set lanes $lane 1
        } elseif {$choice ne "u_merge"} {
          lappend outside [list $count $choice]
        }
      }
      if {[dict size $lanes] > 1} {
        if {$outside ne {}} {
          dict set decided $name [lindex [lsort -integer -decreasing -index 0 [lsort -index 1 $outside]] 0 1]
        } else {
          dict set decided $name u_merge
        }
        continue
      }
      set best ""
      set best_count 0
      foreach choice [lsort [dict keys $votes]] {
        if {[dict get $votes $choice] > $best_count} {
          set best $choice
          set best_count [dict get $votes $choice]
        }
      }
      dict set decided $name $best
    }
    if {[dict size $decided] == 0} {
      break
    }
    foreach {name choice} $decided {
      dict set unit $name $choice
      dict unset unknown $name
    }
  }
  return $unit
}
