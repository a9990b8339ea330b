source flow/setup.tcl

# SCRATCH DESIGN
# Only the touched nets are ordinary nets here. Every other net is held as fixed shapes,
# so the layers above the change's top layer keep every shape of the base.
read_physical_libraries
read_def $flow_dir/eco_scratch.def

# ROUTING ON M2 TO M7
# The pclk reset pin reaches its synchronizer only through a net with wires up to M7, and
# the reset term must join that net, so M5 to M7 change in any case.
set eco_top_layer M7
set_routing_layers -signal M2-$eco_top_layer
global_route -verbose
detailed_route -output_drc $flow_dir/eco_scratch.drc.rpt -bottom_routing_layer M2 \
  -top_routing_layer $eco_top_layer -verbose 1
write_def $flow_dir/eco_scratch_routed.def
