source flow/setup.tcl
source flow/timing.tcl
set ::clock_tree_built 1
open_stage 12_repair_post_cts
load_modes

# SRAM PIN COLUMNS
# The SRAM pins stand 48 nm apart on M4. Where their column falls on an M5 track, the
# router drops vias straight up from neighbouring pins, and 1,367 spacing faults and
# shorts were left at the four unmirrored macros. A strip of M5 blockage over such a
# column sends those pins out on M4 first, as at the mirrored macros, which routed clean.
set block [ord::get_db_block]
set m5 [[[ord::get_db] getTech] findLayer M5]
lassign [[$block findTrackGrid $m5] getGridPatternX 0] m5_origin m5_count m5_step
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  set pin_box [[$inst findITerm wdata_in\[0\]] getBBox]
  set column [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  if {($column - $m5_origin) % $m5_step == 0} {
    set box [$inst getBBox]
    odb::dbObstruction_create $block $m5 [expr {$column - $m5_step}] [$box yMin] \
      [expr {$column + $m5_step}] [$box yMax]
    puts "Global route: M5 blocked over the pin column of [$inst getName]"
  }
}

# LAYER CAPACITY
# M2 and M3 keep room for pin access, M2 most, as it runs along the M1 rails. The SRAMs
# block the lower layers, so wires across the SRAM row go to M6, which overflowed there
# at 0.2 while it was a third used elsewhere. M6 and M7 get the smallest cut.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M5 0.2
set_global_routing_layer_adjustment M6-M7 0.1

# ROUTE
global_route -congestion_report_file $flow_dir/13_global_route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_slack_table 13_global_route_before
report_design_area

# REPAIR ON GLOBAL ROUTES
# Hold is left to the repair after the tree and to the ECO on extracted wires. Hold was
# met in every scene here, and a hold repair at this point still added 2,000 cells.
global_route -start_incremental
release_scan_enable
repair_design
restore_scan_enable
repair_timing -setup -setup_margin $setup_margin
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/13_global_route.congestion.rpt

estimate_parasitics -global_routing
report_slack_table 13_global_route
report_clock_figures 13_global_route
report_hold_cells 13_global_route
report_design_area

save_stage 13_global_route
