source flow/setup.tcl
open_stage 9_repair

# LEGALIZE
detailed_placement
optimize_mirroring
check_placement -verbose

# SPARES IN PLACE
# The spare cells keep their legal sites from here on. Left free, one spare flop was
# pushed 11.7 um out of the register region by the port buffers added after the tree.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# TIMING AT SS, FUNC MODE
estimate_parasitics -placement
report_worst_slack -max
report_tns -max

proc clock_slack {clock} {
  set worst ""
  set total 0.0
  foreach path_end [find_timing_paths -path_group $clock -path_delay max -scenes ss \
                      -group_path_count 100000 -endpoint_path_count 1] {
    set slack [$path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  return [list $worst $total]
}
set summary [open $flow_dir/10_detail_place.slack.rpt w]
foreach clock [get_clocks *] {
  set name [get_name $clock]
  lassign [clock_slack $name] worst total
  set line [format "%-8s WNS %8.1f ps  TNS %10.1f ps" $name [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]
  puts $line
  puts $summary $line
}
close $summary

set report $flow_dir/10_detail_place.timing.rpt
report_checks -path_delay max -scenes ss -group_path_count 3 -format full_clock_expanded \
  -fields {fanout capacitance slew} > $report

# MERGE LOOP
# The loop runs from the window head registers through the merge compare and back.
set heads [get_cells -quiet -hierarchical *u_window*head*]
if {[llength $heads] > 0} {
  report_checks -path_delay max -scenes ss -from $heads -to $heads -format full_clock_expanded >> $report
}

report_design_area
report_cell_usage > $flow_dir/10_detail_place.cells.rpt

save_stage 10_detail_place
