# MODES AND SCENES
# Both modes are timed in one session. The scenes ss and ff carry the functional
# constraints, and ss_shift and ff_shift the shift constraints on the same libraries.
proc load_modes {} {
  set sram_pins [detach_sram_clock_pins]
  read_sdc -mode func $::env(SDC_FUNC)
  read_sdc -mode shift $::env(SDC_SHIFT)
  foreach corner {ss ff} {
    set libraries [lmap library [get_libs "*_[string toupper $corner]_*"] {get_name $library}]
    lappend libraries $::macro_master
    define_scene ${corner}_shift -mode shift -liberty $libraries
  }
  # The port delays of shift mode count from the mean arrival of scan_clk, which
  # is only known once the mode has scenes, so its constraints are read twice.
  read_sdc -mode shift $::env(SDC_SHIFT)
  foreach {iterm net} $sram_pins {
    $iterm connect $net
  }
  set_mode func
  set_propagated_clock [all_clocks]
  set_mode shift
  set_propagated_clock [all_clocks]
  set_mode func
}

# CONSTRAINTS AGAIN
# The port delays take their reference register when the constraints are read, so after
# extraction they are read again, and the parasitics after them. Read before extraction,
# the reference in shift mode was a register whose extracted arrival lay 10 ps from the
# mean, and port hold in shift mode read 10 ps better than in sign-off.
proc reread_modes {} {
  set sram_pins [detach_sram_clock_pins]
  read_sdc -mode func $::env(SDC_FUNC)
  read_sdc -mode shift $::env(SDC_SHIFT)
  foreach {iterm net} $sram_pins {
    $iterm connect $net
  }
  foreach mode {shift func} {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
}

# SRAM CLOCK PINS
# Port delays count from the register nearest the mean clock arrival. This timer does
# not take the SRAMs for macros, so their clock pins entered that mean and one could be
# picked as the reference. It was 15 ps later than the registers at FF, and port hold
# read that much better than in sign-off, which skips macros. The pins are therefore
# taken off their nets while the constraints are read, and put back afterwards.
proc detach_sram_clock_pins {} {
  set detached {}
  if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    return $detached
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        lappend detached $iterm $net
        $iterm disconnect
      }
    }
  }
  return $detached
}

# SCAN ENABLE SLEW
# scan_en and scan_mode are held by case analysis in both modes, so the timer gives their
# buffer trees no slew and design rule repair passes them by. Sign-off checks their slew
# all the same: a scan_en net reached 345 ps at SS, and in release 1.2 the scan_mode net
# to the sclk test mux 326 ps, against the 320 ps limit. The holds are lifted in func
# mode while design rules are repaired or checked. scan_clk stays held there, so the
# test muxes still pass only the functional clocks.
proc release_scan_enable {} {
  set_mode func
  unset_case_analysis [get_ports {scan_en scan_mode}]
}

proc restore_scan_enable {} {
  set_mode func
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
}

proc scene_mode {scene} {
  return [expr {[string match *_shift $scene] ? "shift" : "func"}]
}

# SLACK PER CLOCK
# Worst and total negative slack of every path group of a scene, in ps.
proc group_slack {scene group side} {
  set worst ""
  set total 0.0
  foreach path_end [find_timing_paths -path_group $group -path_delay $side -scenes $scene \
                      -group_path_count 100000 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  return [list $worst $total]
}

proc report_slack_table {stage} {
  global flow_dir
  set summary [open $flow_dir/$stage.slack.rpt w]
  set header [format "%-9s %-9s %10s %12s %10s %12s" scene group "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
  puts $header
  puts $summary $header
  foreach scene {ss ff ss_shift ff_shift} {
    set_mode [scene_mode $scene]
    foreach group [lmap clock [all_clocks] {get_name $clock}] {
      lassign [group_slack $scene $group max] setup_worst setup_total
      lassign [group_slack $scene $group min] hold_worst hold_total
      if {$setup_worst eq "" && $hold_worst eq ""} {
        continue
      }
      set line [format "%-9s %-9s %10s %12.1f %10s %12.1f" $scene $group \
        [format_slack $setup_worst] $setup_total [format_slack $hold_worst] $hold_total]
      puts $line
      puts $summary $line
    }
  }
  set_mode func
  close $summary
}

proc format_slack {slack} {
  return [expr {$slack eq "" ? "-" : [format %.1f $slack]}]
}

# CLOCK TREE FIGURES
# Latency and skew at the register and SRAM clock pins of every clock, per scene.
proc report_clock_figures {stage} {
  global flow_dir
  set report $flow_dir/$stage.clocks.rpt
  set channel [open $report w]
  close $channel
  foreach scene {ss ff ss_shift ff_shift} {
    set_mode [scene_mode $scene]
    report_clock_latency -scenes $scene -digits 1 >> $report
    report_clock_skew -setup -scenes $scene -digits 1 >> $report
    report_clock_skew -hold -scenes $scene -digits 1 >> $report
  }
  set_mode func
}

# HOLD CELLS
# Instances that hold repair added, with their share of the standard-cell area.
proc report_hold_cells {stage} {
  global flow_dir
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set hold_count 0
  set hold_area 0.0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]] || [string match eco_hold* [$inst getName]]} {
      incr hold_count
      set hold_area [expr {$hold_area + $area}]
    }
  }
  set line [format "hold cells %d, %.1f um2 of %.1f um2 standard-cell area (%.2f %%)" \
    $hold_count $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}]]
  puts $line
  set channel [open $flow_dir/$stage.hold.rpt w]
  puts $channel $line
  close $channel
}

# HOLD REPAIR IN BOTH MODES
# Repair works on the scenes of the current mode, so hold is repaired in each mode
# and setup checked again in func. The kit's hold buffers (HB*) are freed for this
# step only. They give about twice the delay of a BUFx2 for the same area, and the
# platform's pattern *xp* bars them.
proc repair_hold_both_modes {margin} {
  unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
  foreach mode {func shift} {
    set_mode $mode
    repair_timing -hold -hold_margin $margin
  }
  set_mode func
  set_dont_use {HB*}
  repair_timing -setup -setup_margin $::setup_margin
}
