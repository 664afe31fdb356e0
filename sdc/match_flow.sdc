# Matcher, for the implementation flow

set match_period 7.2727
source sdc/match_clock.sdc
source sdc/match_ports.sdc

# The test controls stay free here, so that placement and repair see the shift
# paths at the functional period as well. Sign-off holds them by case analysis.
set_input_delay {*}$outside -max 0.0 [get_ports {test_mode scan_en}]
set_input_delay {*}$outside -min 0.1 [get_ports {test_mode scan_en}]
# They are static in mission mode and move at the tester's pace in test, so
# their trees to every flop and clock gate are bounded at two cycles.
# The chip testbench asserts that the pins stay static in mission mode.
set_max_delay 14.0 -from [get_ports {test_mode scan_en}]
