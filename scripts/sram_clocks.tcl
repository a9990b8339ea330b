set check_name sram_clocks
source scripts/layout_session.tcl

# LATE ARRIVAL OF A RISING EDGE
proc rise_arrival {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no $clock arrival at [get_full_name $pin]"
  }
  return $late
}

proc span {values} {
  set values [lsort -real $values]
  return [format "%.1f to %.1f" [lindex $values 0] [lindex $values end]]
}

run_check {
  read_mode [setting CHECK_SDC constraints/ttu_func.sdc]
  set parasitics [read_parasitics]

  # STAGING FLOPS AND WRITE CLOCKS
  set staging [get_pins -of_objects [get_cells u_packer.word_data*] -filter "lib_pin_name == CLK"]
  if {[llength $staging] != 128} {
    check_result FAIL "[llength $staging] staging flops found, 128 expected"
  }
  foreach corner $check_corners {
    set flops [lmap pin $staging {rise_arrival $pin sclk $corner}]
    puts "staging $corner [llength $flops] flops [span $flops] ps"
    foreach bank {0 1 2 3} {
      foreach clock {sclk fclk} pin {wclk rclk} {
        set arrivals {}
        foreach half {0 1} {
          lappend arrivals [rise_arrival [get_pins "u_buffer.g_bank\[$bank\].g_half\[$half\].u_sram.u_macro/$pin"] $clock $corner]
        }
        set line [format "bank %d %-4s %s %s ps" $bank $pin $corner [span $arrivals]]
        if {$pin eq "wclk"} {
          set lead_low [expr {[lindex [lsort -real $flops] 0] - [lindex [lsort -real $arrivals] end]}]
          set lead_high [expr {[lindex [lsort -real $flops] end] - [lindex [lsort -real $arrivals] 0]}]
          append line [format ", lead over the staging flops %.1f to %.1f ps" $lead_low $lead_high]
        }
        puts $line
      }
    }
  }

  # HOLD CELLS IN FRONT OF EACH BANK
  # Walked back from each write data pin through hold cells alone, so the walk stops at
  # the first cell that is not one.
  set block [ord::get_db_block]
  foreach bank {0 1 2 3} {
    set cells {}
    foreach half {0 1} {
      set macro [$block findInst "u_buffer.g_bank\[$bank\].g_half\[$half\].u_sram.u_macro"]
      foreach iterm [$macro getITerms] {
        if {![string match wdata_in* [[$iterm getMTerm] getName]]} {
          continue
        }
        set net [$iterm getNet]
        while {$net ne "NULL"} {
          set driver [$net getFirstOutput]
          if {$driver eq "NULL"} {
            break
          }
          set inst [$driver getInst]
          set name [$inst getName]
          if {![string match hold* $name] && ![string match eco_hold* $name]
              && ![string match HB* [[$inst getMaster] getName]]} {
            break
          }
          dict set cells $name 1
          set net [[$inst findITerm A] getNet]
        }
      }
    }
    puts "bank $bank hold cells in front of its write data pins [dict size $cells]"
  }

  # GATE ENABLES
  foreach cell [get_cells -hierarchical u_buffer.g_bank*_gate.u_icg] {
    set pin [get_pins -of_objects $cell -filter "lib_pin_name == ENA"]
    puts [format "gate %s enable setup %.1f ps, hold %.1f ps (worst over the corners)" [get_full_name $cell] \
      [get_property $pin slack_max] [get_property $pin slack_min]]
  }

  # WRITE DATA HOLD
  set worst ""
  foreach pin [get_pins -hierarchical */wdata_in*] {
    set slack [get_property $pin slack_min]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  puts [format "write data hold, worst over the corners %.1f ps" $worst]
  check_result PASS "arrivals written ($parasitics parasitics)"
}
