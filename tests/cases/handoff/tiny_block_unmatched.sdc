# The small case block's constraints with a port that it does not have
create_clock -name clk -period 5.0 [get_ports clk]
set_input_delay -clock clk 1.0 [get_ports {a b* rst_n}]
set_input_delay -clock clk 1.0 [get_ports enable]
set_output_delay -clock clk 1.0 [get_ports y]
