set platform_dir $::env(PLATFORM_DIR)
set flow_dir $::env(FLOW_DIR)
set views_dir $::env(VIEWS_DIR)
set views_corners $::env(VIEWS_CORNERS)
source flow/settings.tcl
source flow/timing.tcl
set_thread_count $::env(THREADS)
suppress_message STA 1212

# LIBRARIES
# Only the corners named are loaded, because a model written with both corners loaded
# takes some of its figures from the slow one.
proc read_corner_libraries {} {
  global platform_dir views_corners macro_master
  set lib_dir $platform_dir/lib/NLDM
  set lib_groups {
    AO_%s_%s_nldm_211120.lib.gz
    INVBUF_%s_%s_nldm_220122.lib.gz
    OA_%s_%s_nldm_211120.lib.gz
    SIMPLE_%s_%s_nldm_211120.lib.gz
    SEQ_%s_%s_nldm_220123.lib
  }
  define_corners {*}$views_corners
  foreach corner $views_corners {
    foreach vt {LVT RVT SLVT} {
      foreach group $lib_groups {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $group $vt [string toupper $corner]]
      }
    }
    read_liberty -corner $corner $lib_dir/$macro_master.lib
  }
}

# ROUTED LAYOUT
proc read_routed_layout {} {
  global platform_dir flow_dir views_dir views_corners
  read_db $flow_dir/final.odb
  source $platform_dir/setRC.tcl
  foreach corner $views_corners {
    read_spef -corner $corner $views_dir/ttu_$corner.spef
  }
}

# CONSTRAINTS
# With reference set, port delays count from the register nearest the mean clock
# arrival, as in sign-off. The SRAM clock pins are off their nets while the constraints
# are read, so that no SRAM is taken as that register. Without it, they count from
# the clock edge at the port.
proc read_constraints {sdc_file reference} {
  set ::clock_tree_built $reference
  set sram_pins [detach_sram_clock_pins]
  read_sdc $sdc_file
  foreach {iterm net} $sram_pins {
    $iterm connect $net
  }
  set_propagated_clock [all_clocks]
}
