source flow/setup.tcl
source flow/timing.tcl
set ::clock_tree_built 1
open_stage 13_global_route

# ROUTE
detailed_route -output_drc $flow_dir/14_detail_route.drc.rpt \
  -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# The database is saved before extraction, which drops the router's patches.
save_stage 14_detail_route

# TIMING ON EXTRACTED WIRES
# The scenes are defined first, because defining them drops the parasitics read before.
load_modes
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/14_detail_route.spef
read_spef $flow_dir/14_detail_route.spef
report_slack_table 14_detail_route
report_clock_figures 14_detail_route
report_hold_cells 14_detail_route
