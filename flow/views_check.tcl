source flow/views_session.tcl
set side $::env(VIEWS_SIDE)
set mode $::env(VIEWS_MODE)
set sdc_file $::env(VIEWS_SDC)

# PORT GROUPS
# Interface, direction and ports, as the constraints of each mode budget them.
set port_groups(func) {
  simd_in   input  {simd*_valid simd*_event*}
  axi_in    input  {axi_awready axi_wready axi_bvalid axi_bresp*}
  axi_out   output {axi_awvalid axi_awaddr* axi_awlen* axi_awcache* axi_awprot* axi_wvalid axi_wdata* axi_wlast axi_bready}
  apb_in    input  {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}
  apb_out   output {apb_prdata* apb_pready apb_pslverr}
  ts_in     input  {ts_gray*}
  reset_in  input  {sclk_rst_n fclk_rst_n pclk_rst_n}
}
set port_groups(shift) {
  scan_in   input  {scan_in*}
  scan_out  output {scan_out*}
  data_in   input  {simd* axi_awready axi_wready axi_bvalid axi_bresp* ts_gray* apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}
  data_out  output {axi_awvalid axi_awaddr* axi_awlen* axi_awcache* axi_awprot* axi_wvalid axi_wdata* axi_wlast axi_bready apb_prdata* apb_pready apb_pslverr}
  reset_in  input  {sclk_rst_n fclk_rst_n pclk_rst_n}
}

# WRAPPER NETLIST
# One instance of the block's timing model, every port taken straight to a port of the
# same name, from the header of the logical netlist.
proc write_wrapper {netlist wrapper} {
  set source [open $netlist]
  set header [read $source 200000]
  close $source
  set header [string range $header 0 [string first "\n wire " $header]]
  if {![regexp {module\s+ttu\s*\(([^;]*)\);} $header -> port_list]} {
    error "Views check: no module ttu in $netlist"
  }
  set ports [lmap port [split $port_list ,] {string trim $port}]
  set channel [open $wrapper w]
  puts $channel "module ttu_wrapper ([join $ports {, }]);"
  foreach {line direction range name} [regexp -all -inline -line {^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+);} $header] {
    puts $channel "  $direction $range $name;"
  }
  puts $channel "  ttu u_ttu ("
  puts $channel [join [lmap port $ports {format "    .%s(%s)" $port $port}] ",\n"]
  puts $channel "  );"
  puts $channel "endmodule"
  close $channel
}

# SESSION
# The flat and model sides count the port delays from the clock edge at the port,
# because the wrapper has no registers to take a mean clock arrival from. The reference
# side is the flat layout with the port delays on that arrival, as sign-off counts them.
read_corner_libraries
switch $side {
  flat {
    read_routed_layout
    read_constraints $sdc_file 0
  }
  reference {
    read_routed_layout
    read_constraints $sdc_file 1
  }
  model {
    read_liberty $::env(VIEWS_LIBERTY)
    set wrapper [file dirname $::env(VIEWS_OUTPUT)]/ttu_wrapper.v
    write_wrapper $views_dir/ttu.v $wrapper
    read_verilog $wrapper
    link_design ttu_wrapper
    read_constraints $sdc_file 0
  }
  default {
    error "Views check: no side $side"
  }
}

# WORST SLACK PER PORT
# The slack at a port is that of its worst path, into the block for an input and out
# of it for an output, in ps. A port without a timed path reads "-".
proc port_slack {port side} {
  set slack [get_property $port slack_$side]
  if {$slack eq "" || [string is alpha $slack] || abs($slack) > 1e6} {
    return -
  }
  return [format %.2f $slack]
}

set table [open $::env(VIEWS_OUTPUT) w]
puts $table "group\tport\tsetup\thold"
foreach {group direction patterns} $port_groups($mode) {
  foreach port [get_ports $patterns] {
    if {[get_property $port direction] ne $direction} {
      continue
    }
    puts $table "$group\t[get_full_name $port]\t[port_slack $port max]\t[port_slack $port min]"
  }
}
close $table
