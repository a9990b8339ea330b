source constraints/ttu_func.sdc

# A budget on a port that the block does not have.
set_input_delay 100 -clock sclk [get_ports simd9_valid]
