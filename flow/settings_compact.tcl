# CLOCK TREES, SPARES AND ECO
# As in the fast grade: read gates at the level of the drain's FIFO gates, a buffer behind
# the staging gate, 96 AND4 in the register groups and every spare flop on the chains.
source flow/settings_fast.tcl

# FLOORPLAN
# The slot sizes this outline, 94.6% of the standard edges with the same margins, so the
# released netlist fills 60.9% of the core rather than the standard grade's 54%.
set core_utilization 0.609
set die_width 154.71
set die_height 103.14

# PINS
# Each group keeps its pitch while its centre moves with the edge, so a group that stood at
# the end of its region can overhang the scaled region by up to 0.15 um.
set pin_positions_file flow/pin_positions_compact.txt
set pin_region_pad 0.2

# MACROS
# The bank pairs stand back to back at a pitch of 26.784 um, with their 10 um channels.
set bank_gap 0.064

# GLOBAL PLACEMENT
set place_density 0.74
set unit_regions_file flow/unit_regions_compact.txt
