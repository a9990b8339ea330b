set check_name eco_paths
source scripts/layout_session.tcl

# BOUNDS
# The read path of STATUS runs in pclk, the reset terms in the domain of each synchronizer.
# A setup bound is given for each clock that a changed path ends on.
set min_setup_ps [setting ECO_MIN_SETUP_PS {pclk 2000}]
set min_hold_ps [setting ECO_MIN_HOLD_PS 20]
set net_list [setting ECO_NETS build/checks_eco/eco_nets.txt]

proc worst_hold {scene nets} {
  set paths [find_timing_paths -path_delay min -scenes $scene -through $nets \
    -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    check_result FAIL "no hold path through the changed nets at [string toupper $scene]"
  }
  set path [lindex [lsort -real -index 0 [lmap path $paths {list [sta::time_sta_ui [$path slack]] $path}]] 0 1]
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
  # SETUP BY CLOCK
  set verdict PASS
  set figures {}
  set seen {}
  foreach path [find_timing_paths -path_delay max -scenes ss -through $nets -group_path_count 1 \
                  -endpoint_path_count 1] {
    set clock [get_name [get_property $path endpoint_clock]]
    set slack [sta::time_sta_ui [$path slack]]
    if {![dict exists $min_setup_ps $clock]} {
      check_result FAIL "a changed path ends on $clock, which has no setup bound"
    }
    set bound [dict get $min_setup_ps $clock]
    if {$slack < $bound} {
      set verdict FAIL
    }
    dict set seen $clock 1
    lappend figures [format "%s %.1f ps (%s, at least %d)" $clock $slack [get_full_name [$path pin]] $bound]
  }
  foreach clock [dict keys $min_setup_ps] {
    if {![dict exists $seen $clock]} {
      check_result FAIL "no setup path through the changed nets ends on $clock at SS"
    }
  }
  lassign [worst_hold ff $nets] hold hold_end
  if {$hold < $min_hold_ps} {
    set verdict FAIL
  }
  set figure [format "setup at SS %s, hold %.1f ps at FF (%s, at least %d), %d nets" \
    [join $figures ", "] $hold $hold_end $min_hold_ps [llength $nets]]
  check_result $verdict $figure
}
