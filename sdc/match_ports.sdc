# Matcher port budgets against the clock at its registers

set data_inputs [get_ports {st_valid* st_addr* st_set* loc_start vote_query* vote_move*}]
set data_outputs [get_ports {loc_done loc_valid* loc_input* loc_class* loc_first* vote_class*}]

# No driving cell on clk, because the timing model would count it into every arc
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.02 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Both sides register every port. The top gets 4.5 ns for its flop, the wire
# from the bank channel or the voter and its buffers, and we keep 2.5 ns for the
# input buffer and the route to the first register inside.
set_input_delay {*}$outside -max 4.5 $data_inputs
set_input_delay {*}$outside -min 0.1 $data_inputs
set_output_delay {*}$outside -max 4.5 $data_outputs
set_output_delay {*}$outside -min 0.0 $data_outputs

# The reset comes straight from a synchronizer flop at the top and fans out to
# every flop here, so it gets most of the period inside.
set_input_delay {*}$outside -max 2.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.1 [get_ports rst_n]

# Scan chain ends
set_input_delay {*}$outside -max 4.5 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.1 [get_ports scan_in*]
set_output_delay {*}$outside -max 4.5 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
