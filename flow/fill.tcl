source flow/setup.tcl
set ::clock_tree_built 1
open_stage 14_detail_route

# FILLERS
# Decap cells are left out, because placed after routing they can break the spacing
# to the wires above them.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
check_placement -verbose

# SUPPLIES
global_connect

save_stage 15_fill
