# Matcher, scan shift at 20 MHz

set match_period 50.0
source sdc/match_clock.sdc

# Shift: every clock gate held open
set_case_analysis 1 [get_ports test_mode]
# Shift: every flop on its scan input
set_case_analysis 1 [get_ports scan_en]

source sdc/match_ports.sdc

# Sign-off gives the clock pin a driver too. The flow's constraints leave it
# out, since the timing views are written from them.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk]
