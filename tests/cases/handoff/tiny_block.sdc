# Constraints of the small case block
create_clock -name clk -period 5.0 [get_ports clk]
set_input_delay -clock clk 1.0 [get_ports {a b* rst_n}]
set_output_delay -clock clk 1.0 [get_ports y]
