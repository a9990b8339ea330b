set check_name path_classes
source scripts/layout_session.tcl

# PATH CLASSES
# The classes that the plan names in its section Fast speed grade, each as the worst
# setup path at SS in func mode. Port budgets stay on the bare clock here, as in every
# layout check, so the AXI class reads a few ps apart from sign-off.
set classes {
  merge_loop       {-from {*u_window.head_*} -to {*u_window.head_* *u_window.u_head_gate.u_icg}}
  filter_tokenizer {-from {*u_filter.*} -to {*u_tokenizer.*}}
  busy_counter     {-from {u_merge.busy* u_buffer.merge_busy_cycles*} -to {u_buffer.merge_busy_cycles*}}
  time_request     {-from {u_timestamp.gray_bit*} -to {u_timestamp.time_request*}}
  time_base        {-to {u_timestamp.time_count*}}
  axi_ready        {-from_ports {axi_awready axi_wready axi_bvalid axi_bresp*}}
}

run_check {
  read_mode [setting CHECK_SDC constraints/ttu_func.sdc]
  # A placed layout has no clock tree yet, so its clocks are ideal.
  if {[setting CHECK_IDEAL_CLOCKS 0]} {
    unset_propagated_clock [all_clocks]
    puts "Clocks: ideal"
  }
  puts "Parasitics: [read_parasitics]"
  set missing {}
  foreach {name selection} $classes {
    set options {}
    foreach {key patterns} $selection {
      if {$key eq "-from_ports"} {
        set objects [get_ports $patterns]
        set key -from
      } else {
        set objects [get_cells -hierarchical $patterns]
      }
      if {[llength $objects] == 0} {
        lappend missing "$name $key"
      }
      lappend options $key $objects
    }
    set paths [find_timing_paths -path_delay max -scenes ss {*}$options -group_path_count 1]
    if {[llength $paths] == 0} {
      lappend missing "$name paths"
      continue
    }
    set path [lindex $paths 0]
    puts [format "PATH_CLASS %-17s %7.1f ps  %s -> %s" $name [sta::time_sta_ui [$path slack]] \
      [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
  }
  if {$missing ne {}} {
    check_result FAIL "nothing matched: [join $missing {, }]"
  }
}
exit 0
