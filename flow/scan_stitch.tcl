source flow/setup.tcl
source flow/units.tcl
open_stage 7_global_place

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set functional_clocks {sclk fclk tclk pclk}

# CLOCK DOMAIN OF A FLOP
# Walks back from a clock net through buffers, clock gates and the test muxes to the
# functional clock port behind it.
set clock_of_net {}
proc clock_domain {net {depth 0}} {
  global clock_of_net functional_clocks
  if {$net eq "NULL" || $depth > 32} {
    return ""
  }
  set name [$net getName]
  if {[dict exists $clock_of_net $name]} {
    return [dict get $clock_of_net $name]
  }
  set domain ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in $functional_clocks} {
      set domain [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {$domain ne "" || ![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set domain [clock_domain [[$driver findITerm CLK] getNet] [expr {$depth + 1}]]
      continue
    }
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && $domain eq ""} {
        set domain [clock_domain [$input getNet] [expr {$depth + 1}]]
      }
    }
  }
  dict set clock_of_net $name $domain
  return $domain
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SERPENTINE ORDER
# Flops are taken in bands of 5 um, west to east and back, so that a slice of the order
# is a compact stripe of the die.
proc serpentine {insts} {
  global dbu
  set band [expr {5 * $dbu}]
  set keyed {}
  foreach inst $insts {
    lassign [location $inst] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# FLOPS BY DOMAIN
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set domain [clock_domain [[$inst findITerm CLK] getNet]]
    if {$domain eq ""} {
      set domain unclocked
    }
    dict lappend flops $domain $inst
  }
}
set flop_count 0
dict for {domain insts} $flops {
  incr flop_count [llength $insts]
  puts "Scan: [llength $insts] flops on $domain"
}

# DOMAIN ORDER
# The domains are laid end to end in the order of the settings, so the order leaves
# each domain once.
proc manhattan_distance {first second} {
  lassign [location $first] x1 y1
  lassign [location $second] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

set domain_order {}
foreach domain [concat $scan_domain_order [dict keys $flops]] {
  if {[dict exists $flops $domain] && $domain ni $domain_order} {
    lappend domain_order $domain
  }
}

# BRANCHES
# Within a domain the flops go by unit (a lane counts as one), and within a unit by the
# clock net that they share, so that each stretch of a chain stays on one clock-gate
# branch and in one lane. Units and branches are visited nearest first.
proc centroid {insts} {
  set sx 0
  set sy 0
  foreach inst $insts {
    lassign [location $inst] x y
    incr sx $x
    incr sy $y
  }
  return [list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]]
}

proc nearest_first {groups start} {
  set ordered {}
  set here $start
  while {[dict size $groups] > 0} {
    set best ""
    set best_distance ""
    foreach key [lsort [dict keys $groups]] {
      lassign [centroid [dict get $groups $key]] x y
      set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
      if {$best eq "" || $distance < $best_distance} {
        set best $key
        set best_distance $distance
      }
    }
    lappend ordered $best [dict get $groups $best]
    set here [centroid [dict get $groups $best]]
    dict unset groups $best
  }
  return $ordered
}

proc flop_unit {inst} {
  set unit [unit_of_name [$inst getName]]
  set lane [lane_of_unit $unit]
  return [expr {$lane ne "" ? $lane : $unit}]
}

# A branch is taken in a serpentine, forwards or backwards, whichever starts nearer the
# last flop so far.
proc append_branch {sequence_name domain insts} {
  upvar 1 $sequence_name sequence
  set ordered [serpentine $insts]
  if {$sequence ne {}} {
    set tail [lindex $sequence end 1]
    if {[manhattan_distance $tail [lindex $ordered end]] < [manhattan_distance $tail [lindex $ordered 0]]} {
      set ordered [lreverse $ordered]
    }
  }
  lappend sequence {*}[lmap inst $ordered {list $domain $inst}]
}

set core [$block getCoreArea]
set here [list [$core xMin] [$core yMin]]
set sequence {}
foreach domain $domain_order {
  if {$sequence ne {}} {
    set here [location [lindex $sequence end 1]]
  }
  set units {}
  foreach inst [dict get $flops $domain] {
    dict lappend units [flop_unit $inst] $inst
  }
  foreach {unit unit_flops} [nearest_first $units $here] {
    set branches {}
    foreach inst $unit_flops {
      dict lappend branches [[[$inst findITerm CLK] getNet] getName] $inst
    }
    if {$sequence ne {}} {
      set here [location [lindex $sequence end 1]]
    }
    foreach {branch branch_flops} [nearest_first $branches $here] {
      append_branch sequence $domain $branch_flops
      set here [location [lindex $sequence end 1]]
    }
  }
}

# BALANCED CHAINS
# The order is cut into chains of equal length, whatever their domains. A chain that
# spans domains holds one segment for each, joined by lockup latches.
set chains {}
set size [expr {double($flop_count) / $scan_chain_count}]
for {set k 0} {$k < $scan_chain_count} {incr k} {
  set chain {}
  set segment {}
  set segment_domain ""
  foreach item [lrange $sequence [expr {round($k * $size)}] [expr {round(($k + 1) * $size) - 1}]] {
    lassign $item domain inst
    if {$domain ne $segment_domain && $segment ne {}} {
      lappend chain [list $segment_domain $segment]
      set segment {}
    }
    set segment_domain $domain
    lappend segment $inst
  }
  lappend chain [list $segment_domain $segment]
  lappend chains $chain
}

# PORT ORDER
# Chain 0 is the southmost, to match the order of the scan ports on the west edge.
set keyed {}
foreach chain $chains {
  set sum 0
  set count 0
  foreach segment $chain {
    foreach inst [lindex $segment 1] {
      incr sum [lindex [location $inst] 1]
      incr count
    }
  }
  lappend keyed [list [expr {$sum / $count}] $chain]
}
set chains {}
foreach item [lsort -integer -index 0 $keyed] {
  lappend chains [lindex $item 1]
}

# RELEASE THE TIE
set tie_net [$block findNet scan_tie_lo]
$tie_net setDoNotTouch 0
foreach iterm [$tie_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
  }
}

# STITCH
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Port pin centre, moved onto the core edge.
proc port_location {name} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  set x [expr {max([$core xMin], min([$core xMax], ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax], ([$box yMin] + [$box yMax]) / 2))}]
  return [list $x $y]
}

# SCAN OUTPUT GATES
# Each chain end is ANDed with scan_mode, so that the scan output is constant 0 in
# functional mode and needs no timing exception there. scan_mode is held in both modes,
# so the timer gives its nets no slew and repair passes them by. The gates therefore
# sit at their ports, beside the scan_mode port, and take scan_mode through a buffer
# placed there, so that the constant nets to them stay short. Gates at the chain ends
# spread the scan_mode tree over the die, and one of its nets broke the slew limit.
set gate_master [$db findMaster $scan_out_gate]
set mode_buffer [odb::dbInst_create $block [$db findMaster $scan_out_mode_buffer] scan_out_mode_buffer]
$mode_buffer setLocation {*}[port_location scan_mode]
$mode_buffer setPlacementStatus PLACED
[$mode_buffer findITerm A] connect [[$block findBTerm scan_mode] getNet]
set mode_net [odb::dbNet_create $block scan_out_mode]
[$mode_buffer findITerm Y] connect $mode_net

set latch_master [$db findMaster $scan_lockup_latch]
set lockups 0
set lengths {}
set released_nets {}
for {set k 0} {$k < [llength $chains]} {incr k} {
  set chain [lindex $chains $k]
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set previous ""
  set length 0
  set domains {}
  foreach segment $chain {
    lassign $segment domain insts
    lappend domains $domain
    # No segment may end on the first stage of a synchronizer, because that stage would
    # then also feed a lockup latch or the scan output. Such a flop trades places with
    # the nearest one before it that is not.
    set last [expr {[llength $insts] - 1}]
    for {set i $last} {$i > 0 && [string match $synchronizer_first_stage [[lindex $insts $i] getName]]} {incr i -1} {}
    if {$i != $last} {
      set end [lindex $insts $i]
      set insts [lreplace $insts $i $i]
      lappend insts $end
    }
    if {$previous ne ""} {
      set latch [odb::dbInst_create $block $latch_master scan_lockup_$k\_$lockups]
      lassign [location $previous] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $net
      set net [output_net $latch Q]
      incr lockups
    }
    foreach inst $insts {
      [$inst findITerm SI] connect $net
      set net [output_net $inst QN]
      set previous $inst
      incr length
    }
  }

  set port [$block findBTerm "scan_out\[$k\]"]
  set old_net [$port getNet]
  $port disconnect
  if {$old_net ne "NULL"} {
    lappend released_nets $old_net
  }
  set out_net [odb::dbNet_create $block scan_chain_out_$k]
  $port connect $out_net
  set gate [odb::dbInst_create $block $gate_master scan_out_gate_$k]
  $gate setLocation {*}[port_location "scan_out\[$k\]"]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $mode_net
  [$gate findITerm Y] connect $out_net
  lappend lengths $length
  puts "Scan: chain $k has $length flops on [join $domains {, }], ending at [$previous getName]"
}
puts "Scan: $lockups lockup latches"
puts [format "Scan: chains of %d to %d flops, mean %.1f" \
  [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] [expr {double($flop_count) / $scan_chain_count}]]

# OLD TIES
# The scan outputs were tied low in the netlist. Ties and nets left without a load go.
lappend released_nets $tie_net
foreach net [lsort -unique $released_nets] {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    $iterm disconnect
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
}

# SCAN ENABLE TREE
# Each buffer drives a local group of scan enables, and groups of buffers are buffered
# again until the port drives few enough.
set enable_net [[$block findBTerm scan_en] getNet]
set enable_master [$db findMaster $scan_enable_buffer]
set enable_flops {}
dict for {domain insts} $flops {
  lappend enable_flops {*}$insts
}
set loads {}
foreach inst [serpentine $enable_flops] {
  lappend loads [list [$inst findITerm SE] {*}[location $inst]]
}
set level 0
set buffers 0
while {[llength $loads] > $scan_enable_fanout} {
  set next_loads {}
  for {set first 0} {$first < [llength $loads]} {incr first $scan_enable_fanout} {
    set group [lrange $loads $first [expr {$first + $scan_enable_fanout - 1}]]
    set sum_x 0
    set sum_y 0
    foreach load $group {
      incr sum_x [lindex $load 1]
      incr sum_y [lindex $load 2]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    set buffer [odb::dbInst_create $block $enable_master scan_en_buffer_${level}_$buffers]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set group_net [odb::dbNet_create $block scan_en_net_${level}_$buffers]
    [$buffer findITerm Y] connect $group_net
    foreach load $group {
      [lindex $load 0] connect $group_net
    }
    lappend next_loads [list [$buffer findITerm A] $x $y]
    incr buffers
  }
  set loads $next_loads
  incr level
}
foreach load $loads {
  [lindex $load 0] connect $enable_net
}
puts "Scan: scan_en drives [llength $loads] buffers of a $level-level tree ($buffers buffers)"

global_connect
save_stage 8_scan_stitch
