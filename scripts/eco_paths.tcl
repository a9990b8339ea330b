set check_name eco_paths
source scripts/layout_session.tcl

# BOUNDS
# The paths of the change run in pclk from the status copy to the read data port.
set min_setup_ps [setting ECO_MIN_SETUP_PS 2000]
set min_hold_ps [setting ECO_MIN_HOLD_PS 20]
set net_list [setting ECO_NETS build/checks_eco/eco_nets.txt]

proc worst_path {delay scene nets} {
  set paths [find_timing_paths -path_delay $delay -scenes $scene -through $nets \
    -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    check_result FAIL "no $delay path through the changed nets at [string toupper $scene]"
  }
  set path [lindex $paths 0]
  return [list [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
}

run_check {
  if {![file exists $net_list]} {
    check_result FAIL "no list of changed nets $net_list"
  }
  set wanted {}
  foreach name [split [string trim [read [open $net_list]]] \n] {
    dict set wanted $name 1
  }
  # The changed paths end at the read data port, so the port delays count from the
  # layout's mean clock arrival, as in the sign-off.
  set ::clock_tree_built 1
  puts "Parasitics: [read_parasitics]"
  read_mode [setting CHECK_SDC constraints/ttu_func.sdc]

  # CHANGED NETS
  # The list holds the names without the layout's escapes.
  set nets {}
  foreach net [get_nets *] {
    if {[dict exists $wanted [string map {\\ ""} [get_full_name $net]]]} {
      lappend nets $net
    }
  }
  if {[llength $nets] != [dict size $wanted]} {
    check_result FAIL "[llength $nets] of the [dict size $wanted] changed nets found in the layout"
  }

  report_checks -path_delay max -scenes ss -through $nets -group_path_count 3 -endpoint_path_count 1 \
    -format summary -digits 1
  report_checks -path_delay min -scenes ff -through $nets -group_path_count 3 -endpoint_path_count 1 \
    -format summary -digits 1
  lassign [worst_path max ss $nets] setup setup_end
  lassign [worst_path min ff $nets] hold hold_end
  set figure [format "setup %.1f ps at SS (%s, at least %d), hold %.1f ps at FF (%s, at least %d), %d nets" \
    $setup $setup_end $min_setup_ps $hold $hold_end $min_hold_ps [llength $nets]]
  check_result [expr {$setup >= $min_setup_ps && $hold >= $min_hold_ps ? "PASS" : "FAIL"}] $figure
}
