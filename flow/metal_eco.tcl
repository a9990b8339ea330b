source flow/setup.tcl
source flow/timing.tcl
set ::clock_tree_built 1

# BASE DATABASE
# The change starts from the base's routed database and writes into its own folder.
set eco_dir $flow_dir
set flow_dir $::env(BASE_DIR)
open_stage final
set flow_dir $eco_dir
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc mean_point {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set count [llength $points]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# TIMING BEFORE
load_modes
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
reread_modes
set port_pin [get_ports {apb_prdata[8]}]
puts "METAL_ECO: paths into apb_prdata\[8\] on the base"
report_checks -path_delay max -to $port_pin -format full_clock_expanded -fields {cap slew fanout} -digits 1
report_checks -path_delay min -to $port_pin -digits 1

# FREE SPARES
# A spare is free while every input sits on its group's tie net.
set spare_pattern {^spare_regs_([0-9]+)_([a-z0-9]+)_([0-9]+)$}
set free {}
foreach inst [$block getInsts] {
  if {![regexp $spare_pattern [$inst getName] -> group kind index]} {
    continue
  }
  set tied 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match "spare_*_tie" [$net getName]]} {
        set tied 0
      }
    }
  }
  if {$tied} {
    dict lappend free $kind $inst
  }
}
foreach kind {and4 or4 nand2 nor2 and2 or2 inv} {
  puts "METAL_ECO: [llength [dict get $free $kind]] free $kind spares in the register region"
}

proc take_spare {kind point} {
  global free
  set best ""
  set best_distance inf
  foreach inst [dict get $free $kind] {
    set d [distance [centre $inst] $point]
    if {$d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  if {$best eq ""} {
    error "no free $kind spare is left in the register region"
  }
  dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]
  return $best
}

# CONNECTIONS
# Every net whose pins change loses its wires and is routed again.
set touched {}
set used {}

# Spares and their tie nets are don't touch, so the mark is lifted for the edit and
# set again after it.
proc attach {inst pin net} {
  global touched
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set marked [list $inst [$inst isDoNotTouch]]
  foreach item [list $old $net] {
    if {$item ne "NULL"} {
      lappend marked $item [$item isDoNotTouch]
    }
  }
  foreach {item mark} $marked {
    $item setDoNotTouch 0
  }
  if {$old ne "NULL"} {
    dict set touched [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched [$net getName] $net
  foreach {item mark} $marked {
    $item setDoNotTouch $mark
  }
}

proc new_net {name} {
  global block
  return [odb::dbNet_create $block $name]
}

proc place_gate {kind inputs point name} {
  global used
  set inst [take_spare $kind $point]
  set pins [dict get {and4 {A B C D} or4 {A B C D} nand2 {A B} nor2 {A B} and2 {A B} or2 {A B} inv {A}} $kind]
  foreach pin $pins net $inputs {
    attach $inst $pin $net
  }
  set output [new_net $name]
  attach $inst Y $output
  lappend used $inst
  puts "METAL_ECO: [$inst getName] ([[$inst getMaster] getName]) drives $name"
  return $inst
}

# Groups of four by place: the lowest point left and its three nearest neighbours.
proc groups_of_four {items} {
  set left $items
  set groups {}
  while {[llength $left] > 0} {
    set start [lindex [lsort -real -index 2 [lsort -real -index 1 $left]] 0]
    set near [lsort -real -index end [lmap item $left {
      list {*}$item [distance [lrange $item 1 2] [lrange $start 1 2]]
    }]]
    set group [lmap item [lrange $near 0 3] {lrange $item 0 2}]
    lappend groups $group
    set left [lmap item $left {expr {[lsearch -exact $group $item] < 0 ? $item : [continue]}}]
  }
  return $groups
}

# STATUS BITS OF LOSS_TOTAL0 TO 3
# The flops give QN, so "some bit set" is the NAND of all 128 QN nets: a tree of
# AND4 spares, closed by a NAND2.
# A QN net whose wires reach above M4 would change those layers when it is routed
# again, so such a bit is taken behind an inverter that it already drives, through a
# spare inverter.
set high {}
set file [open $::env(ECO_HIGH_NETS)]
foreach name [split [string trim [read $file]] \n] {
  dict set high $name 1
}
close $file

proc is_high {net} {
  global high
  return [dict exists $high [$net getName]]
}

# A low copy of a signal: the net itself, or a net behind the buffers, delay cells and inverters that
# it drives, three levels deep at most. Returns the net and whether it is inverted.
proc low_copy {net} {
  set level [list [list $net 0]]
  for {set depth 0} {$depth <= 3} {incr depth} {
    set next {}
    foreach item $level {
      lassign $item candidate inverted
      if {![is_high $candidate]} {
        return $item
      }
      foreach iterm [$candidate getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV)} $master -> kind]} {
          continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend next [list $output [expr {$inverted ^ ($kind eq "INV")}]]
        }
      }
    }
    set level $next
  }
  return ""
}

# The signal of a net, or its complement, on a net that stays on M4 and below. A copy of
# the wrong polarity passes a spare inverter.
proc low_signal {net want_inverted point name} {
  set copy [low_copy $net]
  if {$copy eq ""} {
    puts "METAL_ECO: $name is taken from [$net getName], whose wires reach above M4"
    set copy [list $net 0]
  }
  lassign $copy found inverted
  if {$inverted != $want_inverted} {
    set gate [place_gate inv [list $found] $point $name]
    set found [[$gate findITerm Y] getNet]
  }
  return $found
}

set bits {}
foreach inst [$block getInsts] {
  if {[regexp {^u_regs\.status_loss_total\\?\[([0-9]+)\\?\]} [$inst getName] -> bit]
      && [string match "SDF*" [[$inst getMaster] getName]]} {
    set net [low_signal [[$inst findITerm QN] getNet] 0 [centre $inst] eco_lost_bit_$bit]
    lappend bits [list $net {*}[centre $inst]]
  }
}
if {[llength $bits] != 128} {
  error "found [llength $bits] status bits of LOSS_TOTALn, not 128"
}

set level 1
set items $bits
while {[llength $items] > 2} {
  set next {}
  set count 0
  foreach group [groups_of_four $items] {
    set nets [lmap item $group {lindex $item 0}]
    set point [mean_point [lmap item $group {lrange $item 1 2}]]
    set gate [place_gate and4 $nets $point eco_lost_l${level}_$count]
    lappend next [list [[$gate findITerm Y] getNet] {*}[centre $gate]]
    incr count
  }
  set items $next
  incr level
}
set point [mean_point [lmap item $items {lrange $item 1 2}]]
set root [place_gate nand2 [lmap item $items {lindex $item 0}] $point eco_lost]
set lost_net [[$root findITerm Y] getNet]

# STATUS ADDRESS
# STATUS is word 1: paddr[2] set, paddr[11:3] clear. Every input port must meet a buffer
# before any logic, so each input is taken behind its input buffer or delay cell.
proc input_net {port point} {
  global block
  set port_net [[$block findBTerm $port] getNet]
  set buffered ""
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set buffered [[$inst findITerm Y] getNet]
    }
  }
  if {$buffered eq ""} {
    error "$port meets no input buffer"
  }
  return [low_signal $buffered 0 $point eco_[string map {[ _ ] {}} $port]]
}

set point [centre $root]
set high_a [place_gate or4 [lmap bit {3 4 5 6} {input_net "apb_paddr\[$bit\]" $point}] $point eco_status_high_a]
set high_b [place_gate or4 [lmap bit {7 8 9 10} {input_net "apb_paddr\[$bit\]" $point}] $point eco_status_high_b]
set high_clear [place_gate nor2 [list [[$high_a findITerm Y] getNet] [[$high_b findITerm Y] getNet]] \
  $point eco_status_high_clear]
set top_clear [place_gate inv [list [input_net "apb_paddr\[11\]" $point]] $point eco_status_top_clear]
set select [place_gate and4 [list [input_net apb_psel $point] [input_net "apb_paddr\[2\]" $point] \
  [[$high_clear findITerm Y] getNet] [[$top_clear findITerm Y] getNet]] $point eco_status_select]

# READ DATA BIT 8
# The new term joins bit 8 ahead of its port buffer, so the port's own net keeps its wires.
set port_net [[$block findBTerm {apb_prdata[8]}] getNet]
set driver [[$port_net getFirstOutput] getInst]
set term [place_gate and2 [list [[$select findITerm Y] getNet] $lost_net] [centre $driver] eco_lost_read]
if {[string match "BUF*" [[$driver getMaster] getName]] && ![is_high [[$driver findITerm A] getNet]]} {
  set old_net [[$driver findITerm A] getNet]
  set joined [place_gate or2 [list $old_net [[$term findITerm Y] getNet]] [centre $driver] eco_prdata_8]
  attach $driver A [[$joined findITerm Y] getNet]
} else {
  set output [lindex [lmap iterm [$driver getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set old_net [new_net eco_prdata_8_old]
  attach $driver [[$output getMTerm] getName] $old_net
  set joined [place_gate or2 [list $old_net [[$term findITerm Y] getNet]] [centre $driver] eco_prdata_8_joined]
  set spare_output [[$joined findITerm Y] getNet]
  attach $joined Y $port_net
  odb::dbNet_destroy $spare_output
  dict unset touched eco_prdata_8_joined
}
puts "METAL_ECO: [llength $used] spares used, [dict size $touched] nets touched"

# TOUCHED NETS
# They are routed in a session of their own, which decides net by net which wires stay.
set wire_before 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set wire_before [expr {$wire_before + [$wire getLength]}]
  }
}
puts [format "METAL_ECO: touched nets %.1f um of wire on the base" [expr {double($wire_before) / $dbu}]]

# RECORD OF THE PATCH
set record [open $flow_dir/spares_used.txt w]
foreach inst $used {
  puts $record [$inst getName]
}
close $record
set record [open $flow_dir/nets_touched.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $record $name
}
close $record

write_db $flow_dir/eco_changed.odb
write_def $flow_dir/eco_changed.def
