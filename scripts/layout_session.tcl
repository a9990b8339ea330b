# Sourced by the layout checks. Each check sets check_name before it sources this file.

proc check_result {verdict figure} {
  global check_name
  puts "CHECK $check_name $verdict $figure"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Any Tcl error ends the check as a failure, never as a silent pass.
proc run_check {body} {
  if {[catch {uplevel 1 $body} message]} {
    puts stderr $::errorInfo
    check_result FAIL "error: [lindex [split $message \n] 0]"
  }
}

# INPUTS
set platform_dir [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set layout_def [setting CHECK_DEF build/flow/final.def]
set spef_dir [setting CHECK_SPEF_DIR build/signoff/ttu-base/parasitics]
set check_corners [setting CHECK_CORNERS {ss ff}]
set macro_master fakeregfile_128x64
if {![file exists $layout_def]} {
  check_result FAIL "no layout $layout_def"
}

# LIBRARIES BY CORNER
set lib_dir $platform_dir/lib/NLDM
set lib_groups {
  AO_%s_%s_nldm_211120.lib.gz
  INVBUF_%s_%s_nldm_220122.lib.gz
  OA_%s_%s_nldm_211120.lib.gz
  SIMPLE_%s_%s_nldm_211120.lib.gz
  SEQ_%s_%s_nldm_220123.lib
}
suppress_message STA 1212
suppress_message STA 1140
define_corners {*}$check_corners
foreach corner $check_corners {
  set process [string toupper $corner]
  foreach vt {LVT RVT SLVT} {
    foreach group $lib_groups {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $group $vt $process]
    }
  }
  # The SRAM has a typical view only, so every corner reads it.
  read_liberty -corner $corner $lib_dir/$macro_master.lib
}

# LAYOUT
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/$macro_master.lef
read_def $layout_def

# CONSTRAINTS OF ONE MODE
# The port delays stay on the bare clock (clock_tree_built unset), because no check here
# times a port and the mean arrival would cost a full timing update for each budget.
proc read_mode {sdc_file} {
  if {![file exists $sdc_file]} {
    check_result FAIL "no constraints $sdc_file"
  }
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
}

# PARASITICS
# Parasitics from another layout time without an error, so every check first proves that
# the files come from a sign-off run that read this layout and hold exactly its nets.
proc check_parasitics {files} {
  global layout_def
  if {[catch {exec python3 scripts/spef_match.py --def $layout_def {*}[lsort -unique $files]} output]} {
    puts $output
    set reason [lindex [lsearch -all -inline [split $output \n] {SPEF MISMATCH*}] 0]
    check_result FAIL "parasitics do not belong to $layout_def: [expr {$reason eq {} ? [lindex [split $output \n] end] : $reason}]"
  }
  puts $output
}

# The extracted SPEF of each corner is used where it exists. Otherwise every corner falls
# back to the placement estimate, and the summary line says so.
proc read_parasitics {} {
  global spef_dir check_corners platform_dir
  set found {}
  foreach file [glob -nocomplain $spef_dir/*.spef] {
    set name [string tolower [file rootname [file tail $file]]]
    foreach corner $check_corners {
      set pattern [dict get {ss {^(ss|slow|wc)} ff {^(ff|fast|bc)} tt {^(tt|typ)}} $corner]
      if {[regexp $pattern $name] && ![dict exists $found $corner]} {
        dict set found $corner $file
      }
    }
  }
  if {[dict size $found] == [llength $check_corners]} {
    check_parasitics [dict values $found]
    dict for {corner file} $found {
      read_spef -corner $corner $file
    }
    return "extracted"
  }
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  return "estimated"
}
