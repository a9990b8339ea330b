proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts stderr "power_units: $message"
  exit 1
}

# TABLE UNIT OF A UNIT NAME
# A lane counts as one unit. The reset synchronizers and every cell that no named
# neighbour claims go to the top.
proc table_unit {unit} {
  set lane [lane_of_unit $unit]
  if {$lane ne ""} {
    return $lane
  }
  switch -glob -- $unit {
    "" -
    u_*_reset { return top }
    u_merge { return merge }
    u_packer { return packer }
    u_buffer { return buffer }
    u_drain { return drain }
    u_regs { return registers }
    u_timestamp { return timestamp }
  }
  return $unit
}

proc is_flop {name master_name} {
  return [expr {[string match SDFH* $master_name] || [string match DFF* $master_name]
                || [string match DLL* $master_name] || [string match scan_lockup_* $name]}]
}

# A cell on a clock net is part of the tree unless it is a register or a clock gate. This
# takes in the test muxes, which are plain gates between the port buffers and the trees.
proc on_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc is_clock_tree {inst} {
  set name [$inst getName]
  if {[string match clkbuf_* $name] || [string match *_wclk_buffer $name] || [string match *_rclk_buffer $name]} {
    return 1
  }
  return [on_clock_net $inst]
}

if {[catch {
  set platform_dir [setting PLATFORM_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7]
  set layout_def [setting CHECK_DEF build/flow/final.def]
  set units_file [setting POWER_UNITS build/power_table/units.tsv]
  set macro_master fakeregfile_128x64

  # LAYOUT
  if {![file exists $layout_def] || [file size $layout_def] == 0} {
    fail "no layout $layout_def"
  }
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/$macro_master.lef
  read_def $layout_def
  set block [ord::get_db_block]
  if {$block eq "NULL" || $block eq ""} {
    fail "no block in $layout_def"
  }

  # UNITS
  source flow/units.tcl
  set unit [assign_units $block]
  if {[dict size $unit] == 0} {
    fail "no cell with a unit in $layout_def"
  }

  # UNIT AND KIND OF EVERY INSTANCE
  set rows {}
  set counts {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    set master_name [$master getName]
    set named [expr {[dict exists $unit $name] ? [dict get $unit $name] : ""}]
    if {[is_spare $name]} {
      set row_unit spares
      set kind [expr {[is_flop $name $master_name] ? "flop" : "logic"}]
    } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      set row_unit -
      set kind physical
    } elseif {[$master isBlock]} {
      set row_unit sram
      set kind sram
    } elseif {[string match ICG* $master_name]} {
      set row_unit [table_unit $named]
      set kind clock
    } elseif {[is_flop $name $master_name]} {
      set row_unit [table_unit $named]
      set kind flop
    } elseif {[is_clock_tree $inst]} {
      set row_unit "clock tree"
      set kind clock
    } else {
      set row_unit [table_unit $named]
      set kind logic
    }
    lappend rows [join [list [string map {\\ {}} $name] $master_name $row_unit $kind] \t]
    dict incr counts "$row_unit\t$kind"
  }

  # TABLE
  file mkdir [file dirname $units_file]
  set file [open $units_file.part w]
  puts $file [join {instance master unit kind} \t]
  puts $file [join [lsort $rows] \n]
  close $file
  file rename -force $units_file.part $units_file

  foreach key [lsort [dict keys $counts]] {
    puts [format "UNITS %-26s %7d" [string map {\t { / }} $key] [dict get $counts $key]]
  }
  puts "UNITS written [llength $rows] instances to $units_file"
} message]} {
  puts stderr $::errorInfo
  fail $message
}
exit 0
