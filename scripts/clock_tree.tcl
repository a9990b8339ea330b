set check_name clock_tree
source scripts/layout_session.tcl
source flow/units.tcl

set max_insertion_ps 350.0
set max_skew_ps 80.0
set limited_clocks {sclk fclk}
set functional_clocks {sclk fclk tclk pclk}

# LATE ARRIVAL OF A RISING EDGE
# report_arrival is the one command that gives the arrival at one scene, so its line
# for the clock's rising edge is read back.
proc rise_arrival {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0} {
    return ""
  }
  if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return $late
}

# SINKS OF A CLOCK
# Registers on the rising edge and the SRAM clock pins. Clock gates drive the tree and
# are no sinks of it. Spare flops are returned apart, because they clock nothing yet
# and must not set the skew of the design's registers.
proc clock_sinks {clock} {
  global macro_master
  set sinks {}
  set spares {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell ref_name] eq $macro_master} {
      continue
    }
    if {[is_spare [get_full_name $cell]]} {
      lappend spares $pin
      continue
    }
    set drives_clock 0
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $out]} {
        set drives_clock 1
      }
    }
    if {!$drives_clock} {
      lappend sinks $pin
    }
  }
  foreach pin [get_pins -hierarchical */wclk] {
    lappend sinks $pin
  }
  foreach pin [get_pins -hierarchical */rclk] {
    lappend sinks $pin
  }
  return [list $sinks $spares]
}

run_check {
  read_mode [setting CHECK_SDC constraints/ttu_func.sdc]
  set parasitics [read_parasitics]

  set failures {}
  set figures {}
  foreach clock $functional_clocks {
    lassign [clock_sinks $clock] sinks spares
    foreach corner $check_corners {
      set arrivals {}
      set latest ""
      set earliest ""
      set latest_flop ""
      foreach pin $sinks {
        set arrival [rise_arrival $pin $clock $corner]
        if {$arrival eq ""} {
          continue
        }
        lappend arrivals $arrival
        if {[get_property [$pin instance] ref_name] ne $macro_master
            && ($latest_flop eq "" || $arrival > $latest_flop)} {
          set latest_flop $arrival
        }
        if {$latest eq "" || $arrival > [lindex $latest 0]} {
          set latest [list $arrival [get_full_name $pin]]
        }
        if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
          set earliest [list $arrival [get_full_name $pin]]
        }
      }
      if {[llength $arrivals] == 0} {
        lappend failures "$clock/$corner has no sinks"
        continue
      }
      set insertion [lindex $latest 0]
      set skew [expr {$insertion - [lindex $earliest 0]}]
      puts [format "%-5s %-3s sinks %6d  insertion %7.1f ps (%s), %s ps without SRAMs  skew %6.1f ps (earliest %s)" \
        $clock $corner [llength $arrivals] $insertion [lindex $latest 1] \
        [expr {$latest_flop eq "" ? "none" : [format %.1f $latest_flop]}] $skew [lindex $earliest 1]]
      if {$clock in $limited_clocks && $insertion > $max_insertion_ps} {
        lappend failures "$clock/$corner insertion"
      }
      if {$skew > $max_skew_ps} {
        lappend failures "$clock/$corner skew"
      }
      lappend figures [format "%s/%s %.0f/%.0f" $clock $corner $insertion $skew]

      # SPARE FLOPS
      set spare_arrivals {}
      foreach pin $spares {
        set arrival [rise_arrival $pin $clock $corner]
        if {$arrival ne ""} {
          lappend spare_arrivals $arrival
        }
      }
      if {[llength $spares] > 0} {
        puts [format "%-5s %-3s spares %5d  %s" $clock $corner [llength $spares] \
          [expr {[llength $spare_arrivals] == 0 ? "no arrival" : [format "arrival %.1f to %.1f ps, not in the skew" \
            [tcl::mathfunc::min {*}$spare_arrivals] [tcl::mathfunc::max {*}$spare_arrivals]]}]]
      }
    }
  }

  set figure "insertion/skew ps [join $figures {, }] ($parasitics parasitics)"
  if {[llength $failures] > 0} {
    check_result FAIL "$figure; over the limit: [join $failures {, }]"
  }
  check_result PASS $figure
}
