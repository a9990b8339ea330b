source flow/setup.tcl
open_stage 16_eco

# HAND-OFF VIEWS
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v
