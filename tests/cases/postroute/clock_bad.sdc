create_clock -name clk -period 1000 [get_ports clk]
set_input_delay 400 -clock clk [get_ports in0]
set_output_delay 400 -clock clk [get_ports out0]
set_load 10 [get_ports out0]
