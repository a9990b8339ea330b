source constraints/ttu_func.sdc

# CLOCK SLEW
set_max_transition -clock_path 60 [all_clocks]
