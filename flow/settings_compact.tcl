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
# The target stays above the fill of every lane (0.73 to 0.76), or the placer raises it
# for a lane of its own accord.
set place_density 0.76
set unit_regions_file flow/unit_regions_compact.txt

# AREA RECOVERY
# Cells with more than 60 ps of setup slack after the repair of the tree are sized down
# within their Vt. On the trial layout this took 25.6 um2 and left every slack in place.
set area_recovery_margin 60
