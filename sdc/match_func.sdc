# Matcher, functional mode

set match_period 7.2727
source sdc/match_clock.sdc

# Mission mode: clock gates follow their enables
set_case_analysis 0 [get_ports test_mode]
# Mission mode: every flop on its data input
set_case_analysis 0 [get_ports scan_en]

source sdc/match_ports.sdc

# Sign-off gives the clock pin a driver too. The flow's constraints leave it
# out, since the timing views are written from them.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk]
