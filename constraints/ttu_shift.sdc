# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# CLOCK TRANSITION
# 60 ps on every clock pin at every corner, the tree's 50 ps target at SS with
# room for the routed wires. The plan's section Clock transition derives it.
set_max_transition 60 -clock_path [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register file has only a typical view, so its own delays get twice the
# margin of the standard cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# MODE
# Shift mode puts scan_clk on every clock root and opens every clock gate, and
# scan_en selects the scan input of every flop.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The functional clocks are stopped while the chains shift. They are held,
# because the root mux carries a redundant consensus term that keeps their
# arcs live when only the select is held.
set_case_analysis 0 [get_ports {sclk fclk tclk pclk}]

# PORT DRIVERS AND LOADS
# The tester's drivers and loads are taken as those of functional mode.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# SCAN CHAINS (scan_clk)
# The tester drives and strobes its pins 4 ns after the scan clock edge, which
# leaves the chains most of the 10 ns period.
set tester_clock [at_mean_arrival scan_clk]
set_input_delay {*}$tester_clock -max 4000 [get_ports scan_in*]
set_input_delay {*}$tester_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$tester_clock -max 4000 [get_ports scan_out*]
set_output_delay {*}$tester_clock -min 0 [get_ports scan_out*]

# FUNCTIONAL PORTS (scan_clk)
# The shifting flops still drive the functional outputs, and the tester holds
# the functional inputs on scan_clk, so both keep the scan budget.
set data_inputs [get_ports {simd* axi_awready axi_wready axi_bvalid axi_bresp* ts_gray* apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set data_outputs [get_ports {axi_awvalid axi_awaddr* axi_awlen* axi_awcache* axi_awprot* axi_wvalid axi_wdata* axi_wlast axi_bready apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$tester_clock -max 4000 $data_inputs
set_input_delay {*}$tester_clock -min 0 $data_inputs
set_output_delay {*}$tester_clock -max 4000 $data_outputs
set_output_delay {*}$tester_clock -min 0 $data_outputs

# RESETS
# The tester holds every reset pin inactive while the chains shift. scan_en
# selects the scan input of every flop, so no path from a reset pin matters in
# this mode, and the gates of the AXI valids stay open.
set_case_analysis 1 [get_ports {sclk_rst_n fclk_rst_n pclk_rst_n}]
