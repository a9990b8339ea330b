source flow/setup.tcl
source flow/timing.tcl
open_stage 10_detail_place

set db [ord::get_db]
set block [ord::get_db_block]

# CLOCK WIRES
# Clock nets are routed on M4 to M7, so they are estimated with M5 and not with the
# platform's mixed value, which is more than twice as resistive.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would put the SRAM clock pins on a macro tree of their own, balanced
# apart from the registers. They are taken off before the tree is built and hung on the
# register tree afterwards.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    lappend sram_clock_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}

# TREES
# Both modes are loaded, so the builder sees the shift paths between the trees and
# balances the trees against each other as well as within each clock.
load_modes
estimate_parasitics -placement
set clock_buffers {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 40           ;# ps, half the limit, the rest is left to routing and the SRAM pins
set clock_max_slew 50           ;# ps at SS, the typical-corner limit is 60
set clock_cluster_size 20
set clock_cluster_diameter 20   ;# um
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -no_inverters \
  -max_skew $clock_max_skew -max_slew $clock_max_slew \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter

# LEAF NETS
# Nets of a tree that drive register clock pins, found through the tree's buffers from
# the root net. Clock gates end the walk, so an SRAM never lands on a gated branch.
proc leaf_nets {net} {
  set leaves {}
  set drives_register 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match BUF* $master_name]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend leaves {*}[leaf_nets $output]
      }
    } elseif {[string match SDFH* $master_name] && [[$iterm getMTerm] getName] eq "CLK"} {
      set drives_register 1
    }
  }
  if {$drives_register} {
    lappend leaves $net
  }
  return $leaves
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  error "Clock tree: net [$net getName] has no driver"
}

# SRAMS ON THE REGISTER TREE
# Each SRAM clock pin gets a BUFx12f of its own, because the pin alone loads a tree net
# with 25 fF. The write clock is fed from the nearest tree net two levels above the leaf
# nets, so that it arrives about one buffer stage ahead of the registers and the staging
# bus needs few hold cells. Those taps stand 45 to 90 um from the pins, and the buffer
# goes halfway. At the pin, five long wires loaded one BUFx8 tap, and beside the tap, the
# long wire into 25 fF made the pins late again. The read clock is fed the same way. With
# the drain under the AXI pins, the nearest fclk leaf to bank 0 stands far east, and a
# read clock at register depth there was the latest fclk sink, 0.4 ps over the insertion
# limit at SS.
set sram_clock_buffer BUFx12f_ASAP7_75t_L
set sram_taps {wclk {2 0.5} rclk {2 0.5}}   ;# levels above the leaves, buffer from tap (0) to pin (1)
set buffer_master [$db findMaster $sram_clock_buffer]
set tap_drivers {}

proc tap_nets {leaves levels} {
  set taps {}
  foreach net $leaves {
    for {set level 0} {$level < $levels} {incr level} {
      set driver [[$net getFirstOutput] getInst]
      if {![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    dict set taps [$net getName] $net
  }
  return [dict values $taps]
}

foreach item $sram_clock_pins {
  lassign $item iterm root_name
  set leaves [leaf_nets [$block findNet $root_name]]
  if {$leaves eq {}} {
    error "Clock tree: no leaf net below $root_name"
  }
  lassign [$iterm getAvgXY] found pin_x pin_y
  set tap_net ""
  set tap_distance inf
  set sram [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  lassign [dict get $sram_taps $pin] levels position
  foreach net [tap_nets $leaves $levels] {
    lassign [driver_location $net] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $tap_distance} {
      set tap_net $net
      set tap_distance $distance
    }
  }
  set name [string map {. _ \\ {} [ {} ] {}} [$sram getName]]_$pin
  set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
  lassign [driver_location $tap_net] tap_x tap_y
  $buffer setLocation [expr {round($tap_x + $position * ($pin_x - $tap_x))}] \
    [expr {round($tap_y + $position * ($pin_y - $tap_y))}]
  $buffer setPlacementStatus PLACED
  set pin_net [odb::dbNet_create $block ${name}_net]
  $pin_net setSigType CLOCK
  [$buffer findITerm A] connect $tap_net
  [$buffer findITerm Y] connect $pin_net
  $iterm connect $pin_net
  puts [format "Clock tree: %s/%s fed from %s, %.1f um away" [$sram getName] $pin \
    [$tap_net getName] [expr {$tap_distance / double([$block getDefUnits])}]]
  if {$levels > 1} {
    dict set tap_drivers [[$tap_net getFirstOutput] getInst] 1
  }
}

# TAP DRIVERS
# Each early tap's driver is sized up to the root buffer. A BUFx8 that took five SRAM
# buffers also fed the residue clock gate, the latest sclk branch, and made it 14 ps
# later at SS, 3 ps over the insertion limit.
foreach driver [dict keys $tap_drivers] {
  if {[[$driver getMaster] getName] ne $clock_root_buffer} {
    puts "Clock tree: [$driver getName] sized up from [[$driver getMaster] getName]"
    $driver swapMaster [$db findMaster $clock_root_buffer]
  }
}

# SMALL CLOCKS
# A clock with ten registers or fewer can be left without a tree. Its root net then
# gets one buffer, so that every clock has a tree that can be sized and balanced.
foreach clock {sclk fclk tclk pclk} {
  set buffered 0
  set root_net ""
  foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
    set mux_output [[$iterm getInst] findITerm Y]
    set root_net [$mux_output getNet]
  }
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  if {!$buffered} {
    insert_buffer -net [get_nets [$root_net getName]] -buffer_cell $clock_root_buffer \
      -buffer_name ${clock}_root_buffer -net_name ${clock}_root
    puts "Clock tree: $clock had no tree, one root buffer added"
  }
}

# SCAN ORDER ON THE TREE
# The chains were stitched by location before the tree existed, so most neighbours in a
# chain hung on different leaf buffers, and in shift mode each such hop took a hold
# cell. Within each segment of one domain the flops are now taken leaf by leaf, the
# nearest leaf group next. The last flop of a segment stays, as its lockup latch or
# scan output and the synchronizer rule depend on it.
proc scan_source {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return ""
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match SDFH* $master_name]} {
      return $inst
    }
    if {![regexp {^(BUF|INV|HB)} $master_name]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc distance {inst x y} {
  lassign [$inst getLocation] inst_x inst_y
  return [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
}

set successor {}
set heads {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set source [scan_source [[$inst findITerm SI] getNet]]
  if {$source eq ""} {
    lappend heads $inst
  } elseif {[dict exists $successor [$source getName]]} {
    error "Scan: two flops follow [$source getName]"
  } else {
    dict set successor [$source getName] $inst
  }
}
set flop_count [expr {[llength $heads] + [dict size $successor]}]

set hops_before 0
set hops_after 0
set ordered 0
foreach head $heads {
  set segment [list $head]
  set inst $head
  while {[dict exists $successor [$inst getName]]} {
    set inst [dict get $successor [$inst getName]]
    lappend segment $inst
  }
  set count [llength $segment]
  incr ordered $count
  if {$count < 3} {
    continue
  }
  set first_net [[$head findITerm SI] getNet]
  set next_net {}
  for {set i 0} {$i < $count - 1} {incr i} {
    dict set next_net [[lindex $segment $i] getName] [[[lindex $segment [expr {$i + 1}]] findITerm SI] getNet]
  }
  set groups {}
  foreach inst [lrange $segment 0 end-1] {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }

  set centers {}
  dict for {leaf members} $groups {
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [$inst getLocation] inst_x inst_y
      incr sum_x $inst_x
      incr sum_y $inst_y
    }
    dict set centers $leaf [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  }

  lassign [$head getLocation] x y
  set order {}
  while {[dict size $groups] > 0} {
    set best ""
    set best_distance inf
    dict for {leaf center} $centers {
      lassign $center center_x center_y
      set d [expr {abs($center_x - $x) + abs($center_y - $y)}]
      if {$d < $best_distance} {
        set best $leaf
        set best_distance $d
      }
    }
    dict unset centers $best
    set members [dict get $groups $best]
    dict unset groups $best
    while {[llength $members] > 0} {
      set nearest 0
      set nearest_distance inf
      for {set i 0} {$i < [llength $members]} {incr i} {
        set d [distance [lindex $members $i] $x $y]
        if {$d < $nearest_distance} {
          set nearest $i
          set nearest_distance $d
        }
      }
      set inst [lindex $members $nearest]
      set members [lreplace $members $nearest $nearest]
      lappend order $inst
      lassign [$inst getLocation] x y
    }
  }
  lappend order [lindex $segment end]

  for {set i 1} {$i < $count} {incr i} {
    set leaf [[[lindex $segment $i] findITerm CLK] getNet]
    if {$leaf ne [[[lindex $segment [expr {$i - 1}]] findITerm CLK] getNet]} {
      incr hops_before
    }
    set leaf [[[lindex $order $i] findITerm CLK] getNet]
    if {$leaf ne [[[lindex $order [expr {$i - 1}]] findITerm CLK] getNet]} {
      incr hops_after
    }
  }
  set net $first_net
  foreach inst $order {
    set iterm [$inst findITerm SI]
    $iterm disconnect
    $iterm connect $net
    if {[dict exists $next_net [$inst getName]]} {
      set net [dict get $next_net [$inst getName]]
    }
  }
}
if {$ordered != $flop_count} {
  error "Scan: $ordered of $flop_count flops found in the chains"
}
puts "Scan: [llength $heads] segments, hops between leaf buffers $hops_before before and $hops_after after"

detailed_placement
global_connect

# TIMING WITH THE TREE
# Port budgets count from the mean clock arrival at the registers, so the
# constraints are read again now that the tree is built.
set ::clock_tree_built 1
load_modes
estimate_parasitics -placement
report_clock_figures 11_cts
report_slack_table 11_cts

save_stage 11_cts
