# SPARES
# The register groups carry twice the AND4 of the standard grade, and each spare flop is a
# scan flop on the chains, so that a register made from one later is tested.
set spare_plan_file flow/spare_plan_fast.txt
set spare_flop SDFHx1

# CLOCK TREE
# The read gates are fed at the level of the drain's FIFO gates, so that they no longer
# share the root-level fclk tap beside bank 0.
set sram_tap_reference {wclk {u_packer.u_stage_gate.u_icg 1} rclk {u_drain.g_fifo*.u_gate.u_icg 0}}
