# Scan paths in mission mode

# A scan flop's SCD pin, and the matcher's scan inputs behind it, are selected
# only while scan_en is 1, and the chip bench asserts that scan_en stays 0 in
# mission mode (tb/katun_tb.sv). In this mode the paths into them carry no
# data; many run from one domain into another, between unrelated clocks. The
# shift mode times every one of them on clk. Here they are bounded at the
# shift mode's 20 ns tester budget and have no hold check.
set scan_data_pins [concat [get_pins -quiet -hierarchical */SCD] [get_pins -quiet u_core/u_match/scan_in*]]
set_max_delay 20.0 -ignore_clock_latency -through $scan_data_pins
# Not selected in mission mode, so hold does not apply
set_false_path -hold -through $scan_data_pins
