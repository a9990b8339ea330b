set check_name hold_table
source scripts/layout_session.tcl
source flow/units.tcl

set budget_pct 8.0
set hold_name_pattern [setting HOLD_FIX_PATTERN {hold[0-9]*}]
set eco_name_pattern eco_hold_*
set check_dir [setting CHECK_DIR build/checks]
set table_file [setting HOLD_TABLE $check_dir/hold_table.rst]
set sdc_file [setting CHECK_SDC constraints/ttu_func.sdc]
set functional_clocks {sclk fclk tclk pclk}

# CELL KINDS
proc is_physical_only {master} {
  return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}}]
}

# Setup repair never places the delay cells, so every one of them is a hold fix, also
# where hold repair resized an existing port buffer into one.
proc is_hold_fix {name master_name} {
  global hold_name_pattern eco_name_pattern
  if {[string match HB* $master_name]} {
    return 1
  }
  return [expr {[string match BUF* $master_name]
                && ([string match $hold_name_pattern $name] || [string match $eco_name_pattern $name])}]
}

# ENDPOINTS
# The fanout cone is walked in the database and not by the timer, because the timer
# stops at nets that case analysis holds, such as the scan inputs in functional mode.
# Each endpoint is an instance and pin name, or a port name and an empty pin.
proc fanout_endpoints {net} {
  set endpoints {}
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend endpoints [list [$bterm getName] ""]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set instance [$iterm getInst]
      set master [$instance getMaster]
      if {[$master isBlock] || [$master isSequential]} {
        lappend endpoints [list [$instance getName] [[$iterm getMTerm] getName]]
        continue
      }
      foreach output [$instance getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $endpoints
}

proc is_macro {name} {
  global macro_master
  set instance [[ord::get_db_block] findInst $name]
  return [expr {$instance ne "NULL" && [[$instance getMaster] getName] eq $macro_master}]
}

proc is_staging_pin {name pin} {
  return [expr {$pin ne "" && [string match wdata_in* $pin] && [is_macro $name]}]
}

# Scan inputs of the flops, the data input of a lockup latch and the scan outputs.
proc is_scan_pin {name pin} {
  if {$pin eq ""} {
    return [string match scan_out* $name]
  }
  return [expr {$pin eq "SI" || ($pin eq "D" && [string match scan_lockup_* $name])}]
}

# The clock at the clock pin of the capturing register, at wclk or rclk of an SRAM by
# the pin's name, or for an output port the clock of the data that leaves the fix.
proc endpoint_clocks {name pin fix_input} {
  global functional_clocks
  if {$pin eq ""} {
    set clocks [get_property $fix_input clock_domains]
  } else {
    set clock_pins [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    if {[is_macro $name]} {
      set port [expr {[string match r* $pin] ? "rclk" : "wclk"}]
      set clock_pins [lmap clock_pin $clock_pins {
        expr {[get_property $clock_pin lib_pin_name] eq $port ? $clock_pin : [continue]}
      }]
    }
    set clocks {}
    foreach clock_pin $clock_pins {
      lappend clocks {*}[get_property $clock_pin clocks]
    }
  }
  set names {}
  foreach clock $clocks {
    set clock_name [get_name $clock]
    if {$clock_name in $functional_clocks} {
      lappend names $clock_name
    }
  }
  return $names
}

# COMMAND LINE OF THIS RUN
proc generating_command {} {
  global layout_def sdc_file spef_dir
  set command "make check-hold-table CHECK_DEF=$layout_def"
  if {$sdc_file ne "constraints/ttu_func.sdc"} {
    append command " CHECK_SDC=$sdc_file"
  }
  if {$spef_dir ne "build/signoff/ttu-base/parasitics"} {
    append command " CHECK_SPEF_DIR=$spef_dir"
  }
  return $command
}

# TABLE ROW
proc table_line {mode domain paths count area cell_area limit} {
  return [format "%-6s %-11s %-16s %9d %10.2f %7.2f%% %6s" $mode $domain $paths $count $area \
    [expr {100.0 * $area / $cell_area}] $limit]
}

run_check {
  read_mode $sdc_file
  set parasitics [read_parasitics]

  set block [ord::get_db_block]
  set dbu [$block getDefUnits]

  # STANDARD-CELL AREA
  # Spare cells are counted apart, so that they do not dilute the share of the hold fixes.
  set cell_area 0.0
  set spare_count 0
  set spare_area 0.0
  foreach instance [$block getInsts] {
    set master [$instance getMaster]
    if {[$master isBlock] || [is_physical_only $master]} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[is_spare [$instance getName]]} {
      incr spare_count
      set spare_area [expr {$spare_area + $area}]
      continue
    }
    set cell_area [expr {$cell_area + $area}]
  }
  if {$cell_area == 0.0} {
    check_result FAIL "no standard cells"
  }

  # HOLD FIXES BY MODE, DOMAIN AND PATH
  # A fix that reaches an SRAM write-data pin is on the staging bus. One whose every
  # endpoint is a scan input or output is needed in shift mode only. The domain is the
  # set of functional clocks at the endpoints.
  set rows {}
  foreach clock $functional_clocks {
    dict set rows [list func $clock other] {0 0.0}
    dict set rows [list shift $clock scan] {0 0.0}
  }
  dict set rows {func sclk staging} {0 0.0}
  set fix_count 0
  set fix_area 0.0
  foreach instance [$block getInsts] {
    set master [$instance getMaster]
    set name [$instance getName]
    if {[is_spare $name] || ![is_hold_fix $name [$master getName]]} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set fix_input [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    set endpoints [fanout_endpoints [[$instance findITerm Y] getNet]]
    set scan 0
    set staging 0
    set domains {}
    foreach endpoint $endpoints {
      lassign $endpoint endpoint_name pin
      incr scan [is_scan_pin $endpoint_name $pin]
      incr staging [is_staging_pin $endpoint_name $pin]
      lappend domains {*}[endpoint_clocks $endpoint_name $pin $fix_input]
    }
    set domains [lsort -unique $domains]
    set domain [expr {[llength $domains] == 0 ? "unclocked" : [join $domains +]}]
    if {$staging > 0} {
      set key [list func $domain staging]
    } elseif {[llength $endpoints] > 0 && $scan == [llength $endpoints]} {
      set key [list shift $domain scan]
    } else {
      set key [list func $domain other]
    }
    if {![dict exists $rows $key]} {
      dict set rows $key {0 0.0}
    }
    lassign [dict get $rows $key] count total
    dict set rows $key [list [incr count] [expr {$total + $area}]]
    incr fix_count
    set fix_area [expr {$fix_area + $area}]
  }
  set share [expr {100.0 * $fix_area / $cell_area}]

  # TABLE
  set path_names {staging "staging to SRAM" other "other paths" scan "scan chains"}
  set rule "====== =========== ================ ========= ========== ======== ======"
  set lines [list "Hold-fix instances" "==================" ""]
  set source [expr {$parasitics eq "extracted" ? "the parasitics in ``$spef_dir``" : "placement estimates"}]
  lappend lines "Generated by ``[generating_command]`` from the database ``$layout_def``,"
  lappend lines "with $source and the functional constraints ``$sdc_file``." ""
  lappend lines "A hold fix is a buffer named ``$hold_name_pattern`` (hold repair) or ``$eco_name_pattern``"
  lappend lines "(the ECO), or any delay cell (HB). A fix that reaches an SRAM write-data pin is counted"
  lappend lines "on the staging bus. A fix whose endpoints are all scan inputs, lockup latches or scan"
  lappend lines "outputs is counted in shift mode. The domain is the functional clock at the capturing"
  lappend lines "register or SRAM port. Shares are of [format %.1f $cell_area] um2 of standard cells, which"
  lappend lines "leaves out taps, fillers, decaps, the SRAMs and the spare cells ([format "%d cells, %.1f um2" $spare_count $spare_area])." ""
  lappend lines $rule "Mode   Domain      Paths            Instances Area (um2)    Share  Limit" $rule
  set shift_count 0
  set shift_area 0.0
  foreach mode {func shift} {
    foreach key [lsort [dict keys $rows [list $mode * *]]] {
      lassign $key mode domain paths
      lassign [dict get $rows $key] count area
      lappend lines [table_line $mode $domain [dict get $path_names $paths] $count $area $cell_area ""]
      if {$mode eq "shift"} {
        incr shift_count $count
        set shift_area [expr {$shift_area + $area}]
      }
    }
  }
  lappend lines [table_line shift all "scan chains" $shift_count $shift_area $cell_area ""]
  lappend lines [table_line all all "all" $fix_count $fix_area $cell_area [format %.0f%% $budget_pct]] $rule
  file mkdir [file dirname $table_file]
  set table [open $table_file w]
  puts $table [join $lines \n]
  close $table
  puts [join $lines \n]

  lassign [dict get $rows {func sclk staging}] staging_count staging_area
  set figure [format "%.2f %% of standard-cell area (%d instances, %.1f of %.1f um2, limit %.0f %%),\
    staging bus %d, scan %d, %d spare cells apart, table %s" $share $fix_count $fix_area $cell_area $budget_pct \
    $staging_count $shift_count $spare_count $table_file]
  if {$share > $budget_pct} {
    check_result FAIL $figure
  }
  check_result PASS $figure
}
