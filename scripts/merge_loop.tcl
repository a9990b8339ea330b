set check_name merge_loop
source scripts/layout_session.tcl

# MERGE LOOP
# From every window head through the age compare and the pop back into the heads and
# their clock gates, in one sclk cycle.
run_check {
  read_mode [setting CHECK_SDC constraints/ttu_func.sdc]
  puts "Parasitics: [read_parasitics]"
  set heads [get_cells -hierarchical {*u_window.head_*}]
  set gates [get_cells -hierarchical {*u_window.u_head_gate.u_icg}]
  if {[llength $heads] == 0 || [llength $gates] == 0} {
    check_result FAIL "no window heads or head gates"
  }
  report_checks -path_delay max -scenes ss -from $heads -to [concat $heads $gates] \
    -group_path_count 5 -endpoint_path_count 1 -format summary -digits 1
  set paths [find_timing_paths -path_delay max -scenes ss -from $heads -to [concat $heads $gates] -group_path_count 1]
  set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
  puts [format "MERGE_LOOP worst slack %.1f ps at SS" $slack]
}
exit 0
