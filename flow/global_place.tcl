source flow/setup.tcl
open_stage 6_pdn

# The tie on the unstitched scan inputs is left alone, so the placer adds no buffers to it.
set_dont_touch [get_nets scan_tie_lo]

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 7_global_place
