# FLOORPLAN
set core_utilization 0.54
set core_aspect 1.5                 ;# width over height, long edges north and south
set core_margin_y 2.16              ;# eight rows
set core_margin_x [expr {$core_margin_y * $core_aspect}]
set place_site asap7sc7p5t

# SCAN FLOPS
set scan_flop_pattern {^DFFHQN?(x[0-9])_(ASAP7_75t_[A-Z]+)$}   ;# any flavour of DFFHQN and DFFHQx4
set scan_flop_replacement {SDFH\1_\2}
set scan_chain_count 8
set scan_lockup_latch DLLx1_ASAP7_75t_R
set scan_tie_cell TIELOx1_ASAP7_75t_R
set scan_enable_buffer BUFx4f_ASAP7_75t_R
set scan_enable_fanout 24
set scan_out_buffer BUFx2_ASAP7_75t_R
set scan_inverter INVx2_ASAP7_75t_R
set synchronizer_first_stage {*stage1*}

# PINS
set pin_layer_horizontal M4
set pin_layer_vertical M5

# MACROS
set macro_master fakeregfile_128x64
set macro_halo 2.0                  ;# keep-out on every side of each SRAM
set bank_channel 10.0               ;# pin channel inside each bank pair
set bank_gap 4.32                   ;# between the back edges of neighbouring banks
set macro_grid_x 0.432              ;# site width and M5 pitch in step
set macro_grid_y 2.16               ;# row height and M4 pitch in step

# TAPS
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25.0

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7

# GLOBAL PLACEMENT
set place_density 0.62

# REPAIR
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
