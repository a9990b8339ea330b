source flow/setup.tcl
source flow/timing.tcl
set ::clock_tree_built 1

# CHANGED LAYOUT
read_physical_libraries
read_def $flow_dir/eco_routed.def
read_sdc $::env(SDC_FUNC)
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# FILL AND SUPPLIES
# No site is free, since no cell moved, so the fill step adds nothing.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect

write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v

# WIRE OF THE TOUCHED NETS
set block [ord::get_db_block]
set length 0
set file [open $flow_dir/nets_touched.txt]
foreach name [split [string trim [read $file]] \n] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    set length [expr {$length + [$wire getLength]}]
  }
}
close $file
puts [format "METAL_ECO: touched nets %.1f um of wire after the change" [expr {double($length) / [$block getDefUnits]}]]

# TIMING AFTER
load_modes
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
reread_modes
if {"lost" in $::env(ECO_CHANGES)} {
  puts "METAL_ECO: paths into apb_prdata\[8\] after the change"
  report_checks -path_delay max -to [get_ports {apb_prdata[8]}] -format full_clock_expanded \
    -fields {cap slew fanout} -digits 1
  report_checks -path_delay min -to [get_ports {apb_prdata[8]}] -digits 1
}
report_checks -path_delay max -through [get_nets eco_*] -digits 1
if {"reset" in $::env(ECO_CHANGES)} {
  foreach domain {sclk fclk pclk} {
    puts "METAL_ECO: paths from the $domain reset synchronizer after the change"
    report_checks -path_delay max -from [get_cells u_${domain}_reset.stage2*] -digits 1
    report_checks -path_delay min -from [get_cells u_${domain}_reset.stage2*] -digits 1
  }
}
report_check_types -max_slew -max_capacitance -violators -scenes ss
