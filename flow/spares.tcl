set spare_suffix _ASAP7_75t_L
set spare_rows 3                    ;# rows of one group around its anchor
set spare_margin_x 2.0              ;# um, anchor from a box edge
set spare_margin_y 1.0
set spare_grid 0.5                  ;# um, candidate anchor points

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# PLAN
set spare_recipes {}
set spare_groups {}
set file [open $spare_plan_file]
foreach line [split [read $file] \n] {
  set line [string trim [regsub {#.*$} $line ""]]
  if {$line eq ""} {
    continue
  }
  switch -- [lindex $line 0] {
    recipe {
      dict set spare_recipes [lindex $line 1] [lrange $line 2 end]
    }
    group {
      lassign $line - group_unit label count recipe
      set domains [lrange $line 5 end]
      if {[llength $domains] != $count || ![dict exists $spare_recipes $recipe]} {
        error "Spares: bad group line '$line'"
      }
      lappend spare_groups [list $group_unit $label $recipe $domains]
    }
    default {
      error "Spares: unparsed line '$line' in $spare_plan_file"
    }
  }
}
close $file

# UNIT BOXES
set spare_boxes {}
set file [open $unit_regions_file]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*(#|$|bound\s)} $line]} {
    continue
  }
  lassign $line name x0 y0 x1 y1
  dict lappend spare_boxes $name [list $x0 $y0 $x1 $y1]
}
close $file

# CLOCK ROOTS
# The root of a domain is the output net of its test mux, the one cell that the clock
# port drives before the trees are built. Gated branches lie below it.
set spare_roots {}
foreach group $spare_groups {
  foreach domain [lindex $group 3] {
    if {[dict exists $spare_roots $domain]} {
      continue
    }
    set bterm [$block findBTerm $domain]
    if {$bterm eq "NULL"} {
      error "Spares: no clock port $domain"
    }
    set loads [lsort -unique [lmap iterm [[$bterm getNet] getITerms] {[$iterm getInst] getName}]]
    if {[llength $loads] != 1} {
      error "Spares: $domain reaches [llength $loads] cells, not one test mux"
    }
    set mux [$block findInst [lindex $loads 0]]
    set root ""
    foreach iterm [$mux getITerms] {
      if {[$iterm isOutputSignal]} {
        set root [$iterm getNet]
      }
    }
    dict set spare_roots $domain $root
    puts "Spares: $domain flops on [$root getName], the output of test mux [$mux getName]"
  }
}

# REGISTERS BY DOMAIN
# Each register takes the domain of the root that reaches its clock pin through buffers,
# inverters and clock gates.
set domain_registers {}
dict for {domain root} $spare_roots {
  set queue [list $root]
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
      set master [$inst getMaster]
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        set box [$inst getBBox]
        dict lappend domain_registers $domain [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
          [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
      } elseif {[regexp {^(ICG|BUF|INV)} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
}

proc inside_spare_boxes {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# ANCHORS
# The groups of a unit are shared out over its boxes in proportion to their area, and
# spread evenly within each box. Candidate points on a fine grid cover the box, and the
# anchors are the centres of equal-area cells found by Lloyd iterations, each snapped to
# its nearest candidate point.
proc spare_anchors {boxes count margin_x margin_y grid} {
  set areas {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend areas [expr {($x1 - $x0) * ($y1 - $y0)}]
  }
  set total [tcl::mathop::+ {*}$areas]
  set shares {}
  set fractions {}
  foreach area $areas {
    set quota [expr {$count * $area / $total}]
    lappend fractions [list [llength $shares] [expr {$quota - int($quota)}]]
    lappend shares [expr {int($quota)}]
  }
  set left [expr {$count - [tcl::mathop::+ {*}$shares]}]
  foreach item [lrange [lsort -real -decreasing -index 1 $fractions] 0 [expr {$left - 1}]] {
    set i [lindex $item 0]
    lset shares $i [expr {[lindex $shares $i] + 1}]
  }

  set anchors {}
  foreach box $boxes share $shares {
    if {$share == 0} {
      continue
    }
    lassign $box x0 y0 x1 y1
    set points {}
    for {set x [expr {$x0 + $margin_x}]} {$x <= $x1 - $margin_x} {set x [expr {$x + $grid}]} {
      for {set y [expr {$y0 + $margin_y}]} {$y <= $y1 - $margin_y} {set y [expr {$y + $grid}]} {
        lappend points [list $x $y]
      }
    }
    if {[llength $points] < $share} {
      error "Spares: box $box too small for $share groups"
    }
    # Start from bands across the long side of the box.
    set long [expr {$x1 - $x0 >= $y1 - $y0 ? 0 : 1}]
    set ordered [lsort -real -index $long $points]
    set centres {}
    for {set k 0} {$k < $share} {incr k} {
      lappend centres [lindex $ordered [expr {int(($k + 0.5) * [llength $ordered] / $share)}]]
    }
    for {set iteration 0} {$iteration < 50} {incr iteration} {
      set sums [lrepeat $share {0.0 0.0 0}]
      foreach point $points {
        lassign $point x y
        set best 0
        set best_distance inf
        for {set k 0} {$k < $share} {incr k} {
          lassign [lindex $centres $k] cx cy
          set distance [expr {($x - $cx) ** 2 + ($y - $cy) ** 2}]
          if {$distance < $best_distance} {
            set best $k
            set best_distance $distance
          }
        }
        lassign [lindex $sums $best] sx sy n
        lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [incr n]]
      }
      set moved {}
      foreach sum $sums centre $centres {
        lassign $sum sx sy n
        lappend moved [expr {$n > 0 ? [list [expr {$sx / $n}] [expr {$sy / $n}]] : $centre}]
      }
      if {$moved eq $centres} {
        break
      }
      set centres $moved
    }
    foreach centre $centres {
      lassign $centre cx cy
      set best ""
      set best_distance inf
      foreach point $points {
        lassign $point x y
        set distance [expr {($x - $cx) ** 2 + ($y - $cy) ** 2}]
        if {$distance < $best_distance} {
          set best $point
          set best_distance $distance
        }
      }
      lappend anchors $best
    }
  }
  return [lsort -real -index 1 [lsort -real -index 0 $anchors]]
}

# ROWS
set row_orient {}
set row_height ""
set site_width ""
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
  set row_height [[$row getSite] getHeight]
  set site_width [[$row getSite] getWidth]
}
set core [$block getCoreArea]
set row_ys [lsort -integer [dict keys $row_orient]]

# GROUPS
# A group's cells fill a few rows centred on its anchor, in the order of the recipe with
# the flop last. The detailed placer legalizes them with every other cell.
set spare_count 0
set spare_area 0.0
set spare_group_count 0
foreach group $spare_groups {
  lassign $group group_unit label recipe domains
  if {![dict exists $spare_boxes $group_unit]} {
    error "Spares: no boxes for $group_unit in $unit_regions_file"
  }
  set unit_boxes [dict get $spare_boxes $group_unit]
  set anchors [spare_anchors $unit_boxes [llength $domains] $spare_margin_x $spare_margin_y $spare_grid]

  # ANCHOR OF EACH GROUP
  # A group's flop is clocked by the domain of the logic around it. Where a unit has
  # groups of several domains, each group takes the free anchor nearest the centre of its
  # domain's registers in the unit, the domains with the fewest groups first.
  set centres {}
  foreach domain [lsort -unique $domains] {
    set sx 0.0
    set sy 0.0
    set n 0
    if {[dict exists $domain_registers $domain]} {
      foreach point [dict get $domain_registers $domain] {
        lassign $point x y
        if {[inside_spare_boxes $x $y $unit_boxes]} {
          set sx [expr {$sx + $x}]
          set sy [expr {$sy + $y}]
          incr n
        }
      }
    }
    if {$n > 0} {
      dict set centres $domain [list [expr {$sx / $n}] [expr {$sy / $n}]]
    }
  }
  set order {}
  for {set i 0} {$i < [llength $domains]} {incr i} {
    set domain [lindex $domains $i]
    lappend order [list [llength [lsearch -all $domains $domain]] $i $domain]
  }
  set free $anchors
  set group_anchor {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $order]] {
    lassign $item - i domain
    set pick 0
    if {[llength [dict keys $centres]] > 1 && [dict exists $centres $domain]} {
      lassign [dict get $centres $domain] cx cy
      set best_distance inf
      for {set k 0} {$k < [llength $free]} {incr k} {
        lassign [lindex $free $k] x y
        set distance [expr {hypot($x - $cx, $y - $cy)}]
        if {$distance < $best_distance} {
          set pick $k
          set best_distance $distance
        }
      }
    }
    dict set group_anchor $i [lindex $free $pick]
    set free [lreplace $free $pick $pick]
  }

  for {set index 0} {$index < [llength $domains]} {incr index} {
    set domain [lindex $domains $index]
    set anchor [dict get $group_anchor $index]
    set prefix [format "spare_%s_%02d" $label $index]

    # NAMES AND MASTERS
    set members {}
    set kind_count {}
    foreach cell [dict get $spare_recipes $recipe] {
      set kind [string tolower [regsub {x[0-9]+$} $cell ""]]
      set k [expr {[dict exists $kind_count $kind] ? [dict get $kind_count $kind] : 0}]
      dict set kind_count $kind [expr {$k + 1}]
      lappend members [list ${prefix}_${kind}_$k $cell$spare_suffix]
    }
    lappend members [list ${prefix}_dff_0 $spare_flop$spare_suffix]

    # ROWS OF THE GROUP
    set total_width 0
    foreach member $members {
      set master [$db findMaster [lindex $member 1]]
      if {$master eq "NULL"} {
        error "Spares: no master [lindex $member 1]"
      }
      incr total_width [$master getWidth]
    }
    set row_width [expr {double($total_width) / $spare_rows}]
    lassign $anchor anchor_x anchor_y
    set middle 0
    set best_distance inf
    for {set i 0} {$i < [llength $row_ys]} {incr i} {
      set distance [expr {abs([lindex $row_ys $i] + $row_height / 2.0 - $anchor_y * $dbu)}]
      if {$distance < $best_distance} {
        set middle $i
        set best_distance $distance
      }
    }
    set first_row [expr {min(max($middle - $spare_rows / 2, 0), [llength $row_ys] - $spare_rows)}]
    set rows {}
    set row {}
    set width 0
    foreach member $members {
      set master_width [[$db findMaster [lindex $member 1]] getWidth]
      if {$row ne {} && $width + $master_width / 2.0 > $row_width && [llength $rows] < $spare_rows - 1} {
        lappend rows [list $width $row]
        set row {}
        set width 0
      }
      lappend row $member
      incr width $master_width
    }
    lappend rows [list $width $row]

    # CELLS
    set insts {}
    set row_index $first_row
    foreach item $rows {
      lassign $item width row
      set y [lindex $row_ys $row_index]
      set x [expr {round($anchor_x * $dbu - $width / 2.0)}]
      set x [expr {[$core xMin] + round(($x - [$core xMin]) / double($site_width)) * $site_width}]
      foreach member $row {
        lassign $member name master_name
        set master [$db findMaster $master_name]
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient [dict get $row_orient $y]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x [$master getWidth]
        set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        lappend insts $inst
      }
      incr row_index
    }

    # TIE AND CLOCK
    # The tie drives every input of the group, the flop's D included, and every output
    # stays open. The flop's clock is on its domain's root, so that the tree builder
    # hangs it on that domain's tree. The scan input and enable of a scan flop are left
    # to the scan stitch, which cannot take a pin off the tie net once it is dont_touch.
    set tie_net [odb::dbNet_create $block ${prefix}_tie]
    set ties 0
    foreach inst $insts {
      set master_name [[$inst getMaster] getName]
      if {[string match TIELO* $master_name]} {
        [$inst findITerm L] connect $tie_net
        incr ties
      }
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master_name] && $pin in {SI SE}} {
          continue
        }
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
          $iterm connect $tie_net
        }
      }
    }
    if {$ties != 1} {
      error "Spares: $prefix has $ties tie cells, not one"
    }
    [[$block findInst ${prefix}_dff_0] findITerm CLK] connect [dict get $spare_roots $domain]
    incr spare_count [llength $insts]
    incr spare_group_count
  }
}
global_connect

# KEEP
# Gates, ties and tie nets keep their masters and connections through repair. The flops
# stay free, because the tree builder stops at a clock sink that is dont_touch.
set_dont_touch [get_cells -filter "ref_name != $spare_flop$spare_suffix" spare_*]
set_dont_touch [get_nets spare_*_tie]
puts [format "Spares: %d cells in %d groups, %.1f um2" $spare_count $spare_group_count $spare_area]
