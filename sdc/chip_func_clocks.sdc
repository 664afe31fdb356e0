# Functional clocks of the chip

create_clock -name clk -period 7.2727 [get_ports clk]

# Forwarded buses: clk through a clock gate that a phase flop opens on
# alternate cycles. The gated clock rises on every second clk edge and is high
# for half a clk period, which clk's edges 1, 2 and 5 describe, so the handoff
# from clk needs no multicycle path. Each clock pin carries a generated clock
# of its own, against which its bus is timed.
create_generated_clock -name gnt_div -source [get_ports clk] -edges {1 2 5} \
  [get_pins u_core/u_clk_rst/u_gnt_gate/u_icg/GCLK]
create_generated_clock -name gnt_clk -source [get_pins u_core/u_clk_rst/u_gnt_gate/u_icg/GCLK] \
  -divide_by 1 [get_ports gnt_clk]
create_generated_clock -name cfg_div -source [get_ports clk] -edges {1 2 5} \
  [get_pins u_core/u_clk_rst/u_cfg_gate/u_icg/GCLK]
create_generated_clock -name cfg_clk -source [get_pins u_core/u_clk_rst/u_cfg_gate/u_icg/GCLK] \
  -divide_by 1 [get_ports cfg_clk]

# Receive clocks, asynchronous to clk. The peers forward their gated clock,
# high for 3.6364 ns of each period.
create_clock -name req_clk -period 10.0 [get_ports req_clk]
create_clock -name pa_clk -period 14.5454 -waveform {0 3.6364} [get_ports pa_clk]
create_clock -name pb_clk -period 14.5454 -waveform {0 3.6364} [get_ports pb_clk]
create_clock -name spi_sck -period 50.0 [get_ports spi_sck]
