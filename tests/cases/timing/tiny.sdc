# Failure cases: a clock too fast for the logic chain, and a clock slew limit no pin meets
create_clock -name clk -period 1.0 [get_ports clk]
set_input_delay -clock clk 0.1 [get_ports d]
set_output_delay -clock clk 0.1 [get_ports q]
set_load 0.01 [get_ports q]
set_max_transition -clock_path 0.005 [get_clocks clk]
