# SPEED GRADE
# The periods of sclk and fclk, the crossing bound and the port budgets belong to the speed
# grade, which TTU_GRADE names: the mode's vars in the sign-off configuration, the
# environment in the flow.
source constraints/grade_$::env(TTU_GRADE).sdc

# CLOCKS
create_clock -name sclk -period $sclk_period [get_ports sclk]
create_clock -name fclk -period $fclk_period [get_ports fclk]
create_clock -name tclk -period 10000 [get_ports tclk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 30 [get_clocks {sclk fclk}]
set_clock_uncertainty -setup 300 [get_clocks {tclk pclk}]
set_clock_uncertainty -hold 8 [all_clocks]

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
# Functional mode selects the functional clock at every root mux and keeps the
# scan flops and clock gates out of test.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# The scan clock and scan inputs stand still in functional mode. The clock is
# held as well, because the root mux carries a redundant consensus term that
# keeps its scan clock arc live when only the select is held.
set_case_analysis 0 [get_ports scan_clk]
set_case_analysis 0 [get_ports scan_in*]

# PORT DRIVERS AND LOADS
# Every input is taken as driven by a mid-size LVT buffer (BUFx2). That is the
# usual last stage of the abutting SIMDs and of channel repeaters, and weaker
# than a clock spine, so the slew at the clock roots is pessimistic.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

# 10 fF covers about 50 um of channel route and the receiving buffer's pin.
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# SIMD EVENT PORTS (sclk)
set simd_clock [at_mean_arrival sclk]
set simd_inputs [get_ports {simd*_valid simd*_event*}]
set_input_delay {*}$simd_clock -max $simd_input_max $simd_inputs
set_input_delay {*}$simd_clock -min 0 $simd_inputs

# AXI WRITE MASTER (fclk)
set axi_clock [at_mean_arrival fclk]
set axi_inputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp*}]
set axi_outputs [get_ports {axi_awvalid axi_awaddr* axi_awlen* axi_awcache* axi_awprot* axi_wvalid axi_wdata* axi_wlast axi_bready}]
set_input_delay {*}$axi_clock -max $axi_input_max $axi_inputs
set_input_delay {*}$axi_clock -min 0 $axi_inputs
set_output_delay {*}$axi_clock -max $axi_output_max $axi_outputs
set_output_delay {*}$axi_clock -min 0 $axi_outputs

# GLOBAL TIMESTAMP (tclk)
set timestamp_clock [at_mean_arrival tclk]
set_input_delay {*}$timestamp_clock -max $timestamp_input_max [get_ports ts_gray*]
set_input_delay {*}$timestamp_clock -min 0 [get_ports ts_gray*]

# APB REGISTERS (pclk)
set apb_clock [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_clock -max $apb_input_max $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max $apb_output_max $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# RESETS
# The resets are asynchronous and meet only the first flop of their two-flop
# synchronizer. The input delays only give them an arrival on their own clock.
# The path is then bounded instead of timed, and hold is not checked.
set_input_delay 0 -clock sclk [get_ports sclk_rst_n]
set_input_delay 0 -clock fclk [get_ports fclk_rst_n]
set_input_delay 0 -clock pclk [get_ports pclk_rst_n]
set reset_inputs [get_ports {sclk_rst_n fclk_rst_n pclk_rst_n}]
set_max_delay $crossing_max -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# CLOCK CROSSINGS
# Every crossing between the asynchronous clocks ends in a two-flop synchronizer
# or in held data that a synchronized request loads. Each path is bounded to
# one fclk period, within one destination period, so that the bits of a Gray
# pointer or of a held word arrive together, and hold is not checked.

# Trace buffer pointers and restart handshake
set_max_delay $crossing_max -ignore_clock_latency -from [get_clocks sclk] -to [get_clocks fclk]
set_false_path -hold -from [get_clocks sclk] -to [get_clocks fclk]
set_max_delay $crossing_max -ignore_clock_latency -from [get_clocks fclk] -to [get_clocks sclk]
set_false_path -hold -from [get_clocks fclk] -to [get_clocks sclk]

# Timestamp capture into sclk
set_max_delay $crossing_max -ignore_clock_latency -from [get_clocks tclk] -to [get_clocks sclk]
set_false_path -hold -from [get_clocks tclk] -to [get_clocks sclk]

# Configuration out of pclk
set_max_delay $crossing_max -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks sclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks sclk]
set_max_delay $crossing_max -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks fclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks fclk]

# Status into pclk
set_max_delay $crossing_max -ignore_clock_latency -from [get_clocks sclk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks sclk] -to [get_clocks pclk]
set_max_delay $crossing_max -ignore_clock_latency -from [get_clocks fclk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks fclk] -to [get_clocks pclk]
