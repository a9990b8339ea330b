source flow/setup.tcl
open_stage 5_taps

global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, sparse straps on M5 and M6, and the M8 and M9 mesh with the block pins.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 10.8 -offset 0.5
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# M6 runs parallel to M8, so the mesh drops onto the M5 straps. The stacks and the M8 to M9
# vias take a wider cut pitch, because the default arrays break the kit's V6 and V8 spacing.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
# The core M5 straps cross each SRAM and drop onto its M4 supply pins.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_master -halo $macro_halo
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# GRID CHECK
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 6_pdn
