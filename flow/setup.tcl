set flow_dir $::env(FLOW_DIR)
set platform_dir $::env(PLATFORM_DIR)
source flow/settings.tcl
if {$::env(TTU_GRADE) ne "standard"} {
  source flow/settings_$::env(TTU_GRADE).tcl
}
set_thread_count $::env(THREADS)

# LIBRARIES
set lib_dir $platform_dir/lib/NLDM
set lib_groups {
  AO_%s_%s_nldm_211120.lib.gz
  INVBUF_%s_%s_nldm_220122.lib.gz
  OA_%s_%s_nldm_211120.lib.gz
  SIMPLE_%s_%s_nldm_211120.lib.gz
  SEQ_%s_%s_nldm_220123.lib
}
define_corners ss ff
foreach corner {ss ff} process {SS FF} {
  foreach vt {LVT RVT SLVT} {
    foreach group $lib_groups {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $group $vt $process]
    }
  }
  # The SRAM has a typical view only, so both corners read it.
  read_liberty -corner $corner $lib_dir/$macro_master.lib
}

# PHYSICAL LIBRARIES
proc read_physical_libraries {} {
  global platform_dir macro_master
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/$macro_master.lef
}

# STAGE DATABASES
proc open_stage {name} {
  global flow_dir signal_layers clock_layers platform_dir dont_use_cells
  read_db $flow_dir/$name.odb
  read_sdc $::env(SDC_FUNC)
  source $platform_dir/setRC.tcl
  # The platform leaves M8 and M9 without resistance, which stops the grid analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_dont_use $dont_use_cells
}

proc save_stage {name} {
  global flow_dir
  write_db $flow_dir/$name.odb
  write_def $flow_dir/$name.def
}

# SCAN FLOP AREA
proc scan_master_name {master_name} {
  global scan_flop_pattern scan_flop_replacement
  regsub $scan_flop_pattern $master_name $scan_flop_replacement scan_name
  return $scan_name
}
