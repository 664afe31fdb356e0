# Chip, scan shift at 20 MHz on clk

create_clock -name clk -period 50.0 [get_ports clk]

# Shift: every domain clock is muxed to clk
set_case_analysis 1 [get_ports test_mode]
# Shift: every flop on its scan input
set_case_analysis 1 [get_ports scan_en]

# The forwarded clock pins carry clk itself in test mode
create_generated_clock -name gnt_clk -source [get_ports clk] -divide_by 1 [get_ports gnt_clk]
create_generated_clock -name cfg_clk -source [get_ports clk] -divide_by 1 [get_ports cfg_clk]

source sdc/chip_margins.sdc

# Tester timing. The tester drives its inputs at the middle of the shift
# period, 25 ns after the clk pin's rising edge, to within 2 ns, so that an
# input changes far from the edge on which the chains shift and neither
# check depends on the clock tree's insertion. It strobes gnt_data, spi_miso
# and alarm 20 ns after the rising edge, 30 ns before the next one. Scan
# enters on pa_data and leaves on gnt_data, and the receive clock pins are
# plain inputs here.
set tester_inputs [get_ports {req_* pa_* pb_* spi_csn spi_mosi spi_sck rst_n}]
set tester_outputs [get_ports {gnt_data* spi_miso alarm}]
set_input_delay -clock clk -max 27.0 $tester_inputs
set_input_delay -clock clk -min 23.0 $tester_inputs
set_output_delay -clock clk -max 30.0 $tester_outputs
set_output_delay -clock clk -min 0.0 $tester_outputs

# The pins behind the pin latches follow the falling edge of clk in test
# mode, since the latches pass data while their clock is low. The tester
# strobes them 20 ns after that edge, 30 ns before the next falling edge.
# Against the rising edge they missed by 3.81 ns at the slow corner on C20.
set latched_outputs [get_ports {gnt_frame cfg_data* cfg_frame}]
set_output_delay -clock clk -clock_fall -max 30.0 $latched_outputs
set_output_delay -clock clk -clock_fall -min 0.0 $latched_outputs

# The tester holds every other input at one level through the shift: the
# request, peer B and SPI pins, pa_frame, the receive clock pins and rst_n. Nothing is launched from them, so
# they are cut (the scan flush asserts that they stay still).
set_false_path -from [get_ports {req_* pb_* pa_frame pa_clk spi_csn spi_mosi spi_sck rst_n}]

# The clock pins carry their generated clocks, and are marked against clk only
# so that no output is left without a delay.
set_output_delay -clock clk 0.0 [get_ports {gnt_clk cfg_clk}]
