# FLOORPLAN
# The outline is frozen. It was sized once from the synthesized area at 54%
# utilization and aspect 1.5, so a new netlist only changes the utilization.
set core_utilization 0.54           ;# at the outline freeze
set core_aspect 1.5                 ;# width over height, long edges north and south
set die_width 163.62
set die_height 109.08
set core_margin_x 3.24              ;# 60 sites
set core_margin_y 2.16              ;# eight rows
set place_site asap7sc7p5t

# SCAN FLOPS
set scan_flop_pattern {^DFFHQN?(x[0-9])_(ASAP7_75t_[A-Z]+)$}   ;# any flavour of DFFHQN and DFFHQx4
set scan_flop_replacement {SDFH\1_\2}
set scan_chain_count 8
set scan_chain_tolerance 0.10       ;# of the mean chain length
# In this order every lockup path from one domain to the next is a bounded
# crossing of the functional constraints, and the hops between domains are short.
set scan_domain_order {tclk sclk pclk fclk}
set scan_lockup_latch DLLx1_ASAP7_75t_R
set scan_tie_cell TIELOx1_ASAP7_75t_R
set scan_enable_buffer BUFx4f_ASAP7_75t_R
set scan_enable_fanout 24
set scan_out_gate AND2x2_ASAP7_75t_R  ;# chain end AND scan_mode
set scan_out_mode_buffer BUFx4f_ASAP7_75t_R
set scan_inverter INVx2_ASAP7_75t_R
set synchronizer_first_stage {*stage1*}

# PINS
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_positions_file flow/pin_positions.txt
set pin_region_pad 0.0              ;# um added to each end of a group's region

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
set unit_regions_file flow/unit_regions.txt

# SPARES
set spare_plan_file flow/spare_plan.txt
set spare_flop DFFHQNx1

# CLOCK TREE
# Each SRAM clock gate is fed from the register tree: a write gate from the net one level
# above that of the packer's staging gate, a read gate from the net one level above that of
# the drain's FIFO gates.
set sram_tap_reference {wclk {u_packer.u_stage_gate.u_icg 1} rclk {u_drain.g_fifo*.u_gate.u_icg 1}}
set staging_clock_delay ""          ;# a buffer behind the staging gate, none

# REPAIR
set keep_port_nets 0                ;# port nets free for repair
# The flow's sessions read the constraints before any parasitics, so a port budget can
# take another reference register than sign-off does, and its paths read up to 10 ps
# apart. Setup is repaired to this margin to cover that.
set setup_margin 20                 ;# ps
set area_recovery_margin ""         ;# ps of setup slack kept by downsizing after the tree, none
set area_recovery_slew 120          ;# ps, output slew of a downsized cell
# Spare flops cannot be dont_touch, because the tree builder stops at such a sink, so
# every other size and flavour of their master is barred. Repair then has nothing to swap
# them to. After scan swap no other cell uses these masters.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFHQNx1_ASAP7_75t_R DFFHQNx1_ASAP7_75t_SL}

# ECO
set eco_hold_guard need
set eco_setup_ratio 2
