# STATUS BIT 8
# LOST is carried by spares of the register groups.
puts "METAL_ECO: paths into apb_prdata\[8\] on the base"
report_checks -path_delay max -to [get_ports {apb_prdata[8]}] -format full_clock_expanded -fields {cap slew fanout} \
  -digits 1
report_checks -path_delay min -to [get_ports {apb_prdata[8]}] -digits 1

free_spares {^spare_regs_[0-9]+_([a-z0-9]+)_[0-9]+$}
foreach kind {and4 or4 nand2 nor2 and2 or2 inv} {
  puts "METAL_ECO: [llength [dict get $free $kind]] free $kind spares in the register region"
}

# STATUS BITS OF LOSS_TOTAL0 TO 3
# The flops give QN, so "some bit set" is the NAND of all 128 QN nets: a tree of
# AND4 spares, closed by a NAND2.
# A QN net whose wires reach above the change's top layer would change those layers
# when it is routed again, so such a bit is taken behind an inverter that it already
# drives, through a spare inverter.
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
