set check_name gray_skew
source scripts/layout_session.tcl

# GRAY BUSES
# name, source register, its clock, first synchronizer stage, its clock, width
# The destination period is that of the constraints, so each speed grade is judged at its own.
set buses {
  {ts_gray  {^u_timestamp\.gray_capture\\?\[(\d+)\\?\]}  tclk {^u_timestamp\.gray_bit\\?\[(\d+)\\?\]\.u_sync\.stage1} sclk 48}
  {wr_ptr   {^u_buffer\.wr_ptr_gray\\?\[(\d+)\\?\]} sclk {^u_drain\.g_wr_sync\\?\[(\d+)\\?\]\.u_sync\.stage1}  fclk 10}
  {rd_ptr   {^u_drain\.rd_ptr_gray\\?\[(\d+)\\?\]} fclk {^u_buffer\.g_rd_sync\\?\[(\d+)\\?\]\.u_sync\.stage1} sclk 10}
}

# EARLY AND LATE ARRIVAL OF ONE CLOCK AT A PIN
# Both transitions count. The line of report_arrival for the clock's rising edge holds
# the early and late arrival of the rising and the falling transition at the pin.
proc arrival_window {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  set head "($clock ^) "
  set at [string first $head $text]
  if {$at < 0} {
    return ""
  }
  set line [lindex [split [string range $text $at end] \n] 0]
  set early ""
  set late ""
  foreach {edge window} [lrange $line 2 end] {
    if {[scan $window %f:%f low high] != 2} {
      continue
    }
    if {$early eq "" || $low < $early} {
      set early $low
    }
    if {$late eq "" || $high > $late} {
      set late $high
    }
  }
  if {$early eq ""} {
    return ""
  }
  return [list $early $late]
}

run_check {
  read_mode [setting CHECK_SDC constraints/ttu_func.sdc]
  set parasitics [read_parasitics]

  set data_pins {}
  foreach pin [get_pins -hierarchical */D] {
    lappend data_pins [list [get_full_name [$pin instance]] $pin]
  }

  set failures {}
  set figures {}
  foreach bus $buses {
    lassign $bus name source_pattern source_clock sink_pattern sink_clock width
    set period [get_property [get_clocks $sink_clock] period]

    # DESTINATION FLOPS AND THEIR SOURCES
    # Each first stage must be fed by exactly one register, the source bit of its own
    # index. The reset of the synchronizer flop is its only other startpoint.
    set bits {}
    foreach item $data_pins {
      lassign $item instance pin
      if {![regexp $sink_pattern $instance -> index]} {
        continue
      }
      set sources {}
      set others {}
      foreach cell [get_fanin -to $pin -flat -startpoints_only -only_cells] {
        set cell_name [get_full_name $cell]
        if {[regexp $source_pattern $cell_name -> source_index]} {
          lappend sources $source_index
        } elseif {![regexp {^u_[a-z]+_reset\.stage2} $cell_name]} {
          lappend others $cell_name
        }
      }
      if {$sources ne [list $index] || [llength $others] > 0} {
        lappend failures "$name bit $index fed by bits {$sources} and {$others}"
        continue
      }
      set clock_pin [get_pins -of_objects [$pin instance] -filter "name == CLK"]
      dict set bits $index [list $pin $clock_pin]
    }
    if {[dict size $bits] != $width} {
      lappend failures "$name has [dict size $bits] of $width bits"
      continue
    }

    # SPREAD AT EACH CORNER
    # A bit's arrival counts from the capture edge at its own flop, so that skew between
    # the synchronizer flops is included.
    foreach corner $check_corners {
      set first ""
      set last ""
      dict for {index pins} $bits {
        lassign $pins pin clock_pin
        set data [arrival_window $pin $source_clock $corner]
        set capture [arrival_window $clock_pin $sink_clock $corner]
        if {$data eq "" || $capture eq ""} {
          lappend failures "$name bit $index has no arrival at $corner"
          continue
        }
        set earliest [expr {[lindex $data 0] - [lindex $capture 1]}]
        set latest [expr {[lindex $data 1] - [lindex $capture 0]}]
        if {$first eq "" || $earliest < [lindex $first 0]} {
          set first [list $earliest $index]
        }
        if {$last eq "" || $latest > [lindex $last 0]} {
          set last [list $latest $index]
        }
      }
      if {$first eq ""} {
        continue
      }
      set spread [expr {[lindex $last 0] - [lindex $first 0]}]
      puts [format "%-7s %-3s %2d bits  spread %7.1f ps (bit %d to bit %d), limit %.0f ps" \
        $name $corner [dict size $bits] $spread [lindex $first 1] [lindex $last 1] $period]
      lappend figures [format "%s/%s %.0f" $name $corner $spread]
      if {$spread > $period} {
        lappend failures "$name/$corner spread"
      }
    }
  }

  set figure "spread ps [join $figures {, }] ($parasitics parasitics)"
  if {[llength $failures] > 0} {
    if {[llength $failures] > 6} {
      set failures [concat [lrange $failures 0 5] "and [expr {[llength $failures] - 6}] more"]
    }
    check_result FAIL "$figure; [join $failures {, }]"
  }
  check_result PASS $figure
}
