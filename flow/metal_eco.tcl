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

# FREE SPARES
# A spare is free while every input sits on its group's tie net. Each change takes its
# spares from the groups whose names match its pattern.
proc free_spares {pattern} {
  global block free
  set free {}
  foreach inst [$block getInsts] {
    if {![regexp $pattern [$inst getName] -> kind]} {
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
    error "no free $kind spare is left"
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

# The signal of a net, or its complement, on a net that stays on the change's layers. A copy of
# the wrong polarity passes a spare inverter.
proc low_signal {net want_inverted point name} {
  set copy [low_copy $net]
  if {$copy eq ""} {
    puts "METAL_ECO: $name is taken from [$net getName], whose wires reach above the change's layers"
    set copy [list $net 0]
  }
  lassign $copy found inverted
  if {$inverted != $want_inverted} {
    set gate [place_gate inv [list $found] $point $name]
    set found [[$gate findITerm Y] getNet]
  }
  return $found
}

# CHANGES
# ECO_CHANGES names the changes that this layout takes, each a script of its own.
foreach change $::env(ECO_CHANGES) {
  source flow/metal_eco_$change.tcl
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
