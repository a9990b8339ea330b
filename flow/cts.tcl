source flow/setup.tcl
source flow/timing.tcl
open_stage 10_detail_place

set db [ord::get_db]
set block [ord::get_db_block]

# CLOCK WIRES
# Clock nets are routed on M4 to M7, so they are estimated with M5 and not with the
# platform's mixed value, which is more than twice as resistive.
set_wire_rc -clock -layer M5

# SRAM CLOCK GATES
# The tree builder would put the SRAM clock pins on a macro tree of their own, balanced
# apart from the registers. Each bank's two pins of a clock hang on one clock gate, and
# the gates are taken off before the tree is built and hung on the register tree
# afterwards.
set sram_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  set pins {}
  foreach iterm [$gated_net getITerms] {
    if {[[$iterm getInst] getMaster] eq [$db findMaster $macro_master]} {
      lappend pins $iterm
    }
  }
  if {$pins eq {}} {
    continue
  }
  set clock_iterm [$inst findITerm CLK]
  lappend sram_gates [list $inst [[$clock_iterm getNet] getName] $pins]
  $clock_iterm disconnect
}
if {[llength $sram_gates] != 8} {
  error "Clock tree: [llength $sram_gates] SRAM clock gates found, 8 expected"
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
# Each gate stands beside its bank, between the two pins that it drives, and a BUFx12f
# carries the clock to it from a tree net. The staging flops sit behind the packer's
# staging gate, so a write gate is fed from a net one buffer level above the net of that
# gate, to lead the staging flops by about a stage. A read gate is fed from a net at the
# level of the drain's FIFO gates, which keeps the read pins within the skew limit of
# the drain's registers. Of the nets at that level the one nearest the bank is taken.
# A gate beside the tap was tried first: the ICG then drove the two long wires itself
# and took 66 ps.
set sram_clock_buffer BUFx12f_ASAP7_75t_L
set sram_gate_cell ICGx2_ASAP7_75t_R
set sram_buffer_position 0.5   ;# from the tap (0) to the gate (1)
set buffer_master [$db findMaster $sram_clock_buffer]
set tap_drivers {}

proc tree_depths {root} {
  set depths [dict create [$root getName] 0]
  set queue [list $root]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && ![dict exists $depths [$output getName]]} {
          dict set depths [$output getName] [expr {[dict get $depths [$net getName]] + 1}]
          lappend queue $output
        }
      }
    }
  }
  return $depths
}

proc tap_nets {root reference levels} {
  global block
  set depths [tree_depths $root]
  set level ""
  foreach inst [$block getInsts] {
    if {[string match $reference [string map {\\ {}} [$inst getName]]]} {
      set net [[$inst findITerm CLK] getNet]
      if {$net ne "NULL" && [dict exists $depths [$net getName]]} {
        set depth [dict get $depths [$net getName]]
        if {$level eq "" || $depth < $level} {
          set level $depth
        }
      }
    }
  }
  if {$level eq ""} {
    error "Clock tree: no $reference below [$root getName]"
  }
  set level [expr {max($level - $levels, 0)}]
  set taps {}
  dict for {name depth} $depths {
    if {$depth == $level} {
      lappend taps [$block findNet $name]
    }
  }
  return $taps
}

set sram_feeds {}
foreach item $sram_gates {
  lassign $item gate root_name pins
  lassign [dict get $sram_tap_reference [[[lindex $pins 0] getMTerm] getName]] reference levels
  set bank_x 0
  set bank_y 0
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set bank_x [expr {$bank_x + $pin_x / double([llength $pins])}]
    set bank_y [expr {$bank_y + $pin_y / double([llength $pins])}]
  }
  set tap_net ""
  set tap_distance inf
  foreach net [tap_nets [$block findNet $root_name] $reference $levels] {
    lassign [driver_location $net] x y
    set distance [expr {abs($x - $bank_x) + abs($y - $bank_y)}]
    if {$distance < $tap_distance} {
      set tap_net $net
      set tap_distance $distance
    }
  }
  lappend sram_feeds [list $gate $pins $tap_net $tap_distance $bank_x $bank_y]
}

# SHARED TAPS
# fclk has few nets near its root, so all four read gates take one. Their four long
# wires pushed its slew over 60 ps, so where more than two gates share a tap, a
# root-size buffer carries them. The trunk stands beside the tap's driver and takes
# that driver's input, so it stands in for the driver and adds no stage. Hung on the
# tap, it gave each gated branch as many stages as the registers that it must lead,
# and the write clocks led the staging flops by only 3 to 12 ps at FF.
# On sclk the trunk's input is the test mux output, so the mux drives two root-size
# buffers, 47 ps at SS.
set shared {}
foreach item $sram_feeds {
  dict lappend shared [[lindex $item 2] getName] $item
}
set sram_feeds {}
dict for {tap_name items} $shared {
  if {[llength $items] > 2} {
    set tap_net [$block findNet $tap_name]
    set tap_driver [[$tap_net getFirstOutput] getInst]
    if {![string match BUF* [[$tap_driver getMaster] getName]]} {
      error "Clock tree: $tap_name is driven by [$tap_driver getName], not by a buffer"
    }
    set trunk [odb::dbInst_create $block [$db findMaster $clock_root_buffer] ${tap_name}_sram_trunk]
    $trunk setLocation {*}[$tap_driver getLocation]
    $trunk setPlacementStatus PLACED
    set trunk_net [odb::dbNet_create $block ${tap_name}_sram_trunk_net]
    $trunk_net setSigType CLOCK
    [$trunk findITerm A] connect [[$tap_driver findITerm A] getNet]
    [$trunk findITerm Y] connect $trunk_net
    puts "Clock tree: [llength $items] SRAM gates share $tap_name, carried by [$trunk getName]"
    set items [lmap item $items {lreplace $item 2 2 $trunk_net}]
  }
  lappend sram_feeds {*}$items
}

foreach item $sram_feeds {
  lassign $item gate pins tap_net tap_distance bank_x bank_y
  $gate swapMaster [$db findMaster $sram_gate_cell]
  $gate setLocation [expr {round($bank_x)}] [expr {round($bank_y)}]
  $gate setPlacementStatus PLACED
  set gated_net [[$gate findITerm GCLK] getNet]
  $gated_net setSigType CLOCK

  set name [string map {. _ \\ {} [ {} ] {}} [$gate getName]]
  set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
  lassign [driver_location $tap_net] tap_x tap_y
  $buffer setLocation [expr {round($tap_x + $sram_buffer_position * ($bank_x - $tap_x))}] \
    [expr {round($tap_y + $sram_buffer_position * ($bank_y - $tap_y))}]
  $buffer setPlacementStatus PLACED
  set gate_net [odb::dbNet_create $block ${name}_net]
  $gate_net setSigType CLOCK
  [$buffer findITerm A] connect $tap_net
  [$buffer findITerm Y] connect $gate_net
  [$gate findITerm CLK] connect $gate_net

  foreach iterm $pins {
    set sram [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set pin_name [string map {. _ \\ {} [ {} ] {}} [$sram getName]]_$pin
    set pin_buffer [odb::dbInst_create $block $buffer_master ${pin_name}_buffer]
    $pin_buffer setLocation [expr {round(($bank_x + $pin_x) / 2)}] [expr {round(($bank_y + $pin_y) / 2)}]
    $pin_buffer setPlacementStatus PLACED
    set pin_net [odb::dbNet_create $block ${pin_name}_net]
    $pin_net setSigType CLOCK
    $iterm disconnect
    [$pin_buffer findITerm A] connect $gated_net
    [$pin_buffer findITerm Y] connect $pin_net
    $iterm connect $pin_net
  }
  puts [format "Clock tree: %s fed from %s, %.1f um from its bank" [$gate getName] \
    [$tap_net getName] [expr {$tap_distance / double([$block getDefUnits])}]]
  dict set tap_drivers [[$tap_net getFirstOutput] getInst] 1
}

# STAGING DELAY
# A buffer behind the packer's staging gate delays the staging flops against the write
# clocks, so that the write data to the SRAMs need fewer hold cells.
if {$staging_clock_delay ne ""} {
  set stage_gate [$block findInst u_packer.u_stage_gate.u_icg]
  if {$stage_gate eq "NULL"} {
    error "Clock tree: no staging gate u_packer.u_stage_gate.u_icg"
  }
  insert_buffer -net [get_nets [[[$stage_gate findITerm GCLK] getNet] getName]] -buffer_cell $staging_clock_delay \
    -buffer_name staging_clock_delay -net_name staging_clock_delayed
  puts "Clock tree: $staging_clock_delay behind the staging gate"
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
