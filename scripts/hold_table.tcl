set check_name hold_table
source scripts/layout_session.tcl

set budget_pct 8.0
set hold_name_pattern [setting HOLD_FIX_PATTERN {hold[0-9]*}]
set table_file [setting HOLD_TABLE build/checks/hold_table.rst]
set functional_clocks {sclk fclk tclk pclk}

# CELL KINDS
proc is_physical_only {master} {
  return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}}]
}

# Setup repair never places the delay cells, so every one of them is a hold fix.
proc is_delay_cell {name} {
  return [string match HB* $name]
}

proc is_buffer {name} {
  return [string match BUF* $name]
}

# DOMAIN AND MODE OF A HOLD FIX
# The endpoints behind the cell give both. A scan input or a scan output port is a
# shift path, anything else a functional one. The domain is the functional clock at the
# endpoint register, or the port's clock for an output.
proc endpoint_clock {pin} {
  global functional_clocks
  set instance [$pin instance]
  if {$instance eq "NULL" || $instance eq ""} {
    return port
  }
  foreach clock_pin [get_pins -of_objects $instance -filter "direction == input"] {
    foreach clock [get_property $clock_pin clocks] {
      set name [get_name $clock]
      if {$name in $functional_clocks} {
        return $name
      }
    }
  }
  return unclocked
}

run_check {
  read_mode [setting CHECK_SDC constraints/ttu_func.sdc]
  set parasitics [read_parasitics]

  set block [ord::get_db_block]
  set dbu [$block getDefUnits]

  # STANDARD-CELL AREA
  set cell_area 0.0
  foreach instance [$block getInsts] {
    set master [$instance getMaster]
    if {[$master isBlock] || [is_physical_only $master]} {
      continue
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  if {$cell_area == 0.0} {
    check_result FAIL "no standard cells"
  }

  # HOLD FIXES
  # A hold fix is a buffer whose name is the hold repair's (hold_name_pattern) or any
  # delay cell. Its worst setup slack shows whether setup repair needs the path it sits on.
  set rows {}
  set critical 0
  set fix_count 0
  set fix_area 0.0
  foreach instance [$block getInsts] {
    set master [$instance getMaster]
    set master_name [$master getName]
    set name [$instance getName]
    if {!([is_delay_cell $master_name] || ([is_buffer $master_name] && [string match $hold_name_pattern $name]))} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set mode func
    set domains {}
    set endpoints [get_fanout -from $output -endpoints_only -flat]
    set scan_endpoints 0
    foreach endpoint $endpoints {
      set pin_name [get_full_name $endpoint]
      if {[string match */SI $pin_name] || [string match scan_out* $pin_name]} {
        incr scan_endpoints
      }
      lappend domains [endpoint_clock $endpoint]
    }
    if {[llength $endpoints] > 0 && $scan_endpoints == [llength $endpoints]} {
      set mode shift
    }
    set domains [lsort -unique $domains]
    if {[llength $domains] == 0} {
      set domains unclocked
    }
    set domain [join $domains +]
    set slack [get_property $output slack_max]
    set on_critical [expr {$slack ne "INF" && $slack < 0}]
    dict update rows [list $mode $domain] row {
      if {![info exists row]} {
        set row {0 0.0 0}
      }
      lassign $row count total on_setup
      set row [list [incr count] [expr {$total + $area}] [expr {$on_setup + $on_critical}]]
    }
    incr fix_count
    incr critical $on_critical
    set fix_area [expr {$fix_area + $area}]
  }

  # TABLE
  set rule "====== =========== ========= ========== ======= ================="
  set lines [list "Hold-fix instances" "==================" ""]
  lappend lines "Layout [file tail $layout_def], $parasitics parasitics. Hold fixes are buffers named"
  lappend lines "``$hold_name_pattern`` and every delay cell. The standard-cell area of\
    [format %.1f $cell_area] um2"
  lappend lines "leaves out taps, fillers, decaps and the SRAMs." ""
  lappend lines $rule "Mode   Domain      Instances Area (um2) Share   On failing setup" $rule
  foreach key [lsort [dict keys $rows]] {
    lassign $key mode domain
    lassign [dict get $rows $key] count area on_setup
    lappend lines [format "%-6s %-11s %9d %10.2f %6.2f%% %17d" $mode $domain $count $area \
      [expr {100.0 * $area / $cell_area}] $on_setup]
  }
  lappend lines [format "%-6s %-11s %9d %10.2f %6.2f%% %17d" all all $fix_count $fix_area \
    [expr {100.0 * $fix_area / $cell_area}] $critical] $rule
  file mkdir [file dirname $table_file]
  set table [open $table_file w]
  puts $table [join $lines \n]
  close $table
  puts [join $lines \n]

  set share [expr {100.0 * $fix_area / $cell_area}]
  set figure [format "%.2f %% of standard-cell area (%d instances, %.1f of %.1f um2, limit %.0f %%), table %s" \
    $share $fix_count $fix_area $cell_area $budget_pct $table_file]
  if {$share > $budget_pct} {
    check_result FAIL $figure
  }
  check_result PASS $figure
}
