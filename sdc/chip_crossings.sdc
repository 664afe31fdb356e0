# Clock-domain crossings

# Every crossing below ends in a two-flop synchronizer, or in a handoff
# register that is stable before its synchronized flag arrives. Each is
# bounded at one clk period less the uncertainty, so that bits of a Gray
# pointer skew by less than a cycle of either clock, and has no hold check.

# Request FIFO: write pointer and entries into clk
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks req_clk] -to [get_clocks clk]
# Request FIFO: read pointer and the soft reset into req_clk
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks req_clk]
# Asynchronous, so hold does not apply
set_false_path -hold -from [get_clocks req_clk] -to [get_clocks clk]
# Asynchronous, so hold does not apply
set_false_path -hold -from [get_clocks clk] -to [get_clocks req_clk]

# Peer A handoff register and its flag into clk
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks pa_clk] -to [get_clocks clk]
# Peer A soft reset and handoff acknowledge into pa_clk
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pa_clk]
# Asynchronous, so hold does not apply
set_false_path -hold -from [get_clocks pa_clk] -to [get_clocks clk]
# Asynchronous, so hold does not apply
set_false_path -hold -from [get_clocks clk] -to [get_clocks pa_clk]

# Peer B handoff register and its flag into clk
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks pb_clk] -to [get_clocks clk]
# Peer B soft reset and handoff acknowledge into pb_clk
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pb_clk]
# Asynchronous, so hold does not apply
set_false_path -hold -from [get_clocks pb_clk] -to [get_clocks clk]
# Asynchronous, so hold does not apply
set_false_path -hold -from [get_clocks clk] -to [get_clocks pb_clk]

# SPI shift register to the register file, and read data back
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks spi_sck] -to [get_clocks clk]
# Register read data and write acknowledge into spi_sck
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sck]
# Asynchronous, so hold does not apply
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks clk]
# Asynchronous, so hold does not apply
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sck]
