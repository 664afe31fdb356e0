# Functional port budgets, against each clock's edge at its pin

# The specification gives every budget at the pads: a source-synchronous bus
# against its clock pin, SPI against spi_sck's pin. The clock's way through
# its pad and tree to the capture flops is then timed, not assumed.

# Request bus, from the aggregator across the backplane
set_input_delay -clock req_clk -max 4.5 [get_ports {req_data* req_valid req_mark}]
set_input_delay -clock req_clk -min 0.8 [get_ports {req_data* req_valid req_mark}]

# Peer buses, from the other two copies on the card
# Each peer is another Katun-SCH, whose grant pins are held below to change
# between 1.2 ns and 8.75 ns (the gnt_clk period less 5.8 ns) after their
# clock pin at every corner. With the board's 0.2 ns of clock-to-data skew a
# peer's data therefore changes up to 8.95 ns after pa_clk or pb_clk at our
# pins, later than the specification's 5.8 ns, so the later figure is used.
# The earliest change, 1.0 ns, is the specification's.
set_input_delay -clock pa_clk -max 8.95 [get_ports {pa_data* pa_frame}]
set_input_delay -clock pa_clk -min 1.0 [get_ports {pa_data* pa_frame}]
set_input_delay -clock pb_clk -max 8.95 [get_ports {pb_data* pb_frame}]
set_input_delay -clock pb_clk -min 1.0 [get_ports {pb_data* pb_frame}]

# Forwarded outputs count from their own clock pin. The clock pins themselves
# carry their generated clocks and are marked against the divided clock only
# so that no output is left without a delay.
set_output_delay -clock gnt_div 0.0 [get_ports gnt_clk]
set_output_delay -clock cfg_div 0.0 [get_ports cfg_clk]
set_output_delay -clock gnt_clk -max 5.8 [get_ports {gnt_data* gnt_frame}]
# The peers take these pins with a minimum input delay of 1.0 ns, and the
# board may skew clock against data by 0.2 ns, so data holds 1.2 ns past the
# gnt_clk edge at our pins. The core's pin latches open on the divided
# clock's falling edge, so the timer launches these paths half a clk period
# after the rising edge that both delays count from.
set_output_delay -clock gnt_clk -min -1.2 [get_ports {gnt_data* gnt_frame}]
set_output_delay -clock cfg_clk -max 7.3 [get_ports {cfg_data* cfg_frame}]
set_output_delay -clock cfg_clk -min 0.0 [get_ports {cfg_data* cfg_frame}]

# SPI, 40% of the SCK period on each side
set_input_delay -clock spi_sck -max 20.0 [get_ports {spi_csn spi_mosi}]
set_input_delay -clock spi_sck -min 0.0 [get_ports {spi_csn spi_mosi}]
set_output_delay -clock spi_sck -max 20.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -min 0.0 [get_ports spi_miso]

# Reset pin, timed from clk
set_input_delay -clock clk 0.0 [get_ports rst_n]
# The reset pin asserts at any time and is released through a synchronizer in
# each domain, so only its wire to the synchronizers is bounded.
set_max_delay 5.0 -ignore_clock_latency -from [get_ports rst_n]
# Asynchronous assertion, so hold does not apply
set_false_path -hold -from [get_ports rst_n]

# Alarm pin, timed to clk
set_output_delay -clock clk 0.0 [get_ports alarm]
# The alarm pin is a level that software and the board read at leisure, so
# only its wire from the alarm register is bounded.
set_max_delay 7.0 -ignore_clock_latency -to [get_ports alarm]
# A level read at leisure, so hold does not apply
set_false_path -hold -to [get_ports alarm]
