create_clock -name sclk -period 943 [get_ports sclk]
set_input_delay 0 -clock sclk [get_ports d]
set_output_delay 0 -clock sclk [get_ports q]
