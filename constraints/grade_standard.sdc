# CLOCKS
set sclk_period 943
set fclk_period 909

# CROSSINGS AND RESETS
set crossing_max 909

# PORT BUDGETS
set simd_input_max 420
set axi_input_max 450
set axi_output_max 500
set timestamp_input_max 4500
set apb_input_max 4000
set apb_output_max 4000
