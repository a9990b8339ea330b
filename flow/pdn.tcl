source flow/setup.tcl
open_stage 5_taps

global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Each supply layer crosses the one below it and connects only to its neighbours. A via
# stack from M5 to M8 would need M6 and M7 pads as wide as the M8 strap, which breaks the
# kit's 640 nm maximum width of M6 and the V7 enclosure by M7.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 5.4 -offset 0.5

# The eight SRAMs draw 34 mA in the north row. With M7, M8 and M9 every 10.8 um, each M7
# span carries about 1 mA and drops near 1 mV, where a 21.6 um pitch gives four times that.
# The M8 offset puts each M8 strap between two M6 straps, so V6 and V7 never stack.
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 6.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 10.8 -offset 1.85
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 10.8 -offset 4.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default arrays break the kit's V6 spacing and the V8 checks, so the cut pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
# Each SRAM draws 4.3 mA (3 mW at 0.7 V) through its M4 pins. Straps every 1.08 um put
# eight of each net across a macro, where the core pitch gives one or two, and keep the
# M5 and V5 share of the drop under 1 mV.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_master -halo $macro_halo \
  -grid_over_pg_pins
add_pdn_stripe -grid sram -layer M5 -width 0.12 -pitch 1.08 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# GRID CHECK
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 6_pdn
