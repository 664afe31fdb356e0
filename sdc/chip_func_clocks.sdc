# Functional clocks of the chip

create_clock -name clk -period 7.2727 [get_ports clk]

# Forwarded buses run on clk/2, divided after the divider register at the
# test clock mux, and are timed at their output pins.
create_generated_clock -name gnt_div -source [get_ports clk] -divide_by 2 \
  [get_pins u_core/u_clk_rst/u_gnt_mux/u_mux/X]
create_generated_clock -name gnt_clk -source [get_pins u_core/u_clk_rst/u_gnt_mux/u_mux/X] \
  -divide_by 1 [get_ports gnt_clk]
create_generated_clock -name cfg_div -source [get_ports clk] -divide_by 2 \
  [get_pins u_core/u_clk_rst/u_cfg_mux/u_mux/X]
create_generated_clock -name cfg_clk -source [get_pins u_core/u_clk_rst/u_cfg_mux/u_mux/X] \
  -divide_by 1 [get_ports cfg_clk]

# Receive clocks, asynchronous to clk
create_clock -name req_clk -period 10.0 [get_ports req_clk]
create_clock -name pa_clk -period 14.5454 [get_ports pa_clk]
create_clock -name pb_clk -period 14.5454 [get_ports pb_clk]
create_clock -name spi_sck -period 50.0 [get_ports spi_sck]
