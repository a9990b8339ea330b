# SPARES
# The register groups carry twice the AND4 of the standard grade, and each spare flop is a
# scan flop on the chains, so that a register made from one later is tested.
set spare_plan_file flow/spare_plan_fast.txt
set spare_flop SDFHx1

# CLOCK TREE
# The read gates are fed at the level of the drain's FIFO gates, so that they no longer
# share the root-level fclk tap beside bank 0.
set sram_tap_reference {wclk {u_packer.u_stage_gate.u_icg 1} rclk {u_drain.g_fifo*.u_gate.u_icg 0}}

# A buffer behind the staging gate gives the write clocks about 10 ps more lead at FF over
# the staging flops, which are not the latest sclk sinks. In a trial it took the staging
# bus from 177 to 47 hold cells.
set staging_clock_delay BUFx4f_ASAP7_75t_L

# REPAIR
# Setup repair took the buffer of axi_bresp[0] out once the staging buffer had moved the
# repair, and sign-off fails a port that meets logic directly.
set keep_port_nets 1

# ECO
# A delay cell costs setup at SS by its own delay there, about 2.5 times its delay at FF
# with the derates, and more where legalization moves it from its pin (on the AXI paths an
# HB2xp67 took 52.8 against 21.2 ps, an HB1xp67 33 to 41 ps).
set eco_hold_guard cell
set eco_cell_delay_ss {
  HB1xp67_ASAP7_75t_R 42
  HB2xp67_ASAP7_75t_R 60
  HB3xp67_ASAP7_75t_R 80
  HB4xp67_ASAP7_75t_R 115
}
set eco_setup_floor 15              ;# ps of setup left at SS beside a new delay cell
set eco_swap_room 20                ;# ps of setup at SS through a cell that takes a slower twin
