set check_name clock_slew

# ONE SESSION A MODE
# Each mode is timed in a session of its own, as at sign-off, and this first session
# gathers their lines into one result.
if {![info exists ::env(CHECK_MODE)]} {
  set modes [expr {[info exists ::env(CHECK_MODES)] ? $::env(CHECK_MODES) :
    {func constraints/ttu_func.sdc shift constraints/ttu_shift.sdc}}]
  set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
  set verdict PASS
  set figures {}
  foreach {mode sdc_file} $modes {
    set ::env(CHECK_MODE) $mode
    set ::env(CHECK_SDC) $sdc_file
    set status [catch {exec [info nameofexecutable] -exit -no_splash -threads $threads [info script] 2>@1} output]
    set line ""
    foreach text [split $output \n] {
      if {[string match "CHECK $check_name *" $text]} {
        set line $text
      } elseif {[regexp {^(slew|spares|limit|note) } $text]} {
        puts $text
      }
    }
    if {$line eq ""} {
      set verdict FAIL
      lappend figures "$mode: no result ([lindex [split [string trim $output] \n] end])"
      continue
    }
    regexp "^CHECK $check_name (PASS|FAIL) (.*)$" $line -> mode_verdict figure
    if {$status != 0 || $mode_verdict ne "PASS"} {
      set verdict FAIL
    }
    lappend figures "$mode: $figure"
  }
  puts "CHECK $check_name $verdict [join $figures {; }]"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

source scripts/layout_session.tcl
source flow/units.tcl
set mode $::env(CHECK_MODE)
set sdc_file [setting CHECK_SDC constraints/ttu_$mode.sdc]

# CLOCK-PATH LIMITS IN THE SDC
# Every set_max_transition -clock_path must be read here. A line that names no value
# or no clocks this script can follow fails the check rather than being passed over.
# Sourced files are read as well.
proc clock_path_limits {sdc_file} {
  set limits {}
  set channel [open $sdc_file]
  set text [read $channel]
  close $channel
  foreach line [split [string map [list "\\\n" " "] $text] \n] {
    set line [string trim $line]
    if {[regexp {^source\s+(\S+)} $line -> included] && [file exists $included]} {
      lappend limits {*}[clock_path_limits $included]
      continue
    }
    if {![string match set_max_transition* $line] || [string first -clock_path $line] < 0} {
      continue
    }
    set value ""
    foreach word [lrange [regsub -all {\[[^\]]*\]} $line ""] 1 end] {
      if {[string is double -strict $word]} {
        set value $word
      }
    }
    set clocks {}
    if {[regexp {\[all_clocks\]} $line]} {
      set clocks *
    } elseif {[regexp {\[get_clocks\s+\{?([^\]\}]+)\}?\]} $line -> names]} {
      set clocks $names
    }
    if {$value eq "" || $clocks eq ""} {
      check_result FAIL "cannot read the clock-path limit '$line'"
    }
    foreach clock $clocks {
      lappend limits $clock $value
    }
  }
  return $limits
}

# PINS OF A CLOCK TREE
# From the clock's source through every cell whose output carries the clock (buffers,
# inverters, gates, muxes), down to the clock pins of the registers and SRAMs.
proc tree_pins {clock} {
  set pins {}
  set seen {}
  set nets {}
  foreach source [get_property $clock sources] {
    lappend nets [get_nets [get_full_name $source]]
  }
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] ne "input" || [dict exists $seen [get_full_name $pin]]} {
        continue
      }
      if {![sta::is_clock $pin]} {
        continue
      }
      dict set seen [get_full_name $pin] 1
      lappend pins $pin
      foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
        if {[sta::is_clock $output] && ![dict exists $seen [get_full_name $output]]} {
          dict set seen [get_full_name $output] 1
          lappend pins $output
          lappend nets [get_nets -of_objects $output]
        }
      }
    }
  }
  return $pins
}

proc worst_slew {pin scene} {
  with_output_to_variable text [list report_slews -scenes $scene -digits 3 $pin]
  set worst ""
  foreach {low high} [regexp -all -inline {[-\d.]+:([-\d.]+)} $text] {
    if {[string is double -strict $high] && ($worst eq "" || $high > $worst)} {
      set worst $high
    }
  }
  return $worst
}

run_check {
  set limits [clock_path_limits $sdc_file]
  read_mode $sdc_file
  set parasitics [read_parasitics]

  set failures {}
  set figures {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set limit ""
    foreach {pattern value} $limits {
      if {[string match $pattern $name]} {
        set limit $value
      }
    }
    set pins [tree_pins $clock]
    if {[llength $pins] == 0} {
      lappend failures "$name has no tree"
      continue
    }
    # The clock pins of spare flops are loads of the tree like any other, so they stay
    # under the limit, and their worst slew is also reported on its own line.
    foreach corner $check_corners {
      set worst ""
      set spare_worst ""
      set spare_pins 0
      foreach pin $pins {
        set slew [worst_slew $pin $corner]
        if {$slew eq ""} {
          continue
        }
        if {$worst eq "" || $slew > [lindex $worst 0]} {
          set worst [list $slew [get_full_name $pin]]
        }
        if {[is_spare [get_full_name [$pin instance]]]} {
          incr spare_pins
          if {$spare_worst eq "" || $slew > [lindex $spare_worst 0]} {
            set spare_worst [list $slew [get_full_name $pin]]
          }
        }
        if {$limit ne "" && $slew > $limit} {
          lappend failures "$name/$corner [get_full_name $pin] [format %.0f $slew] ps"
        }
      }
      if {$worst eq ""} {
        lappend failures "$name/$corner has no slew"
        continue
      }
      puts [format "slew %-5s %-8s %-3s %6d pins, worst %7.1f ps at %s, limit %s" $mode $name $corner \
        [llength $pins] [lindex $worst 0] [lindex $worst 1] [expr {$limit eq "" ? "none" : "$limit ps"}]]
      lappend figures [format "%s/%s %.0f" $name $corner [lindex $worst 0]]
      if {$spare_pins > 0} {
        puts [format "spares %-5s %-8s %-3s %6d spare flop pins, worst %7.1f ps at %s" $mode $name $corner \
          $spare_pins [lindex $spare_worst 0] [lindex $spare_worst 1]]
      }
    }
  }

  if {[llength $limits] == 0} {
    set figure "no clock-path slew limit in [file tail $sdc_file], worst ps [join $figures {, }] ($parasitics parasitics)"
  } else {
    set figure "limits [join $limits { }] ps, worst ps [join $figures {, }] ($parasitics parasitics)"
  }
  if {[llength $failures] > 0} {
    set count [llength $failures]
    check_result FAIL "$figure; $count over, such as [join [lrange $failures 0 2] {, }]"
  }
  check_result PASS $figure
}
