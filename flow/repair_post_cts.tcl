source flow/setup.tcl
source flow/timing.tcl
set ::clock_tree_built 1
open_stage 11_cts
set_wire_rc -clock -layer M5
estimate_parasitics -placement
load_modes
estimate_parasitics -placement

# PORT BUFFERS
# Each switching port gets a buffer of its own, so that its load and drive do not
# depend on the logic behind it.
buffer_ports -inputs -outputs

# Where the grade keeps the port nets, each net between a signal port and its buffer is
# dont_touch, so that setup repair cannot take the buffer out and hold repair puts no
# delay cell on it.
if {$keep_port_nets} {
  set kept 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {sclk fclk tclk pclk scan_clk}} {
      continue
    }
    $net setDoNotTouch 1
    incr kept
  }
  puts "Port nets: $kept kept"
}

# DESIGN RULES
release_scan_enable
repair_design
restore_scan_enable

# SETUP AND HOLD
# Setup at SS, hold at SS and FF, in both modes. The margin covers what routing takes
# from the placement estimate, up to 6 ps on scan hops between gated branches.
set hold_margin 10              ;# ps
repair_timing -setup -setup_margin $setup_margin
repair_hold_both_modes $hold_margin

# AREA RECOVERY
if {$area_recovery_margin ne ""} {
  source flow/recover_area.tcl
  report_design_area
  recover_area $area_recovery_margin $hold_margin $area_recovery_slew
}

# LEGALIZE
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_slack_table 12_repair_post_cts
report_clock_figures 12_repair_post_cts
report_hold_cells 12_repair_post_cts
report_design_area

save_stage 12_repair_post_cts
