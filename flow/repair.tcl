source flow/setup.tcl
open_stage 8_scan_stitch

estimate_parasitics -placement

# DESIGN RULES
repair_design

# SETUP AT SS
repair_timing -setup

report_worst_slack -max
report_tns -max
report_design_area

save_stage 9_repair
