# CLOCKS
# fclk keeps the standard grade's ratio to sclk, so the drain keeps pace with the merge.
set sclk_period 832
set fclk_period 802

# CROSSINGS AND RESETS
set crossing_max 802

# PORT BUDGETS
# The neighbours' delays do not shrink with this block's clock.
set simd_input_max 420
set axi_input_max 450
set axi_output_max 500
set timestamp_input_max 4500
set apb_input_max 4000
set apb_output_max 4000
