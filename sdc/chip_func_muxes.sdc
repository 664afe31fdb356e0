# Test clock muxes in mission mode

# The case value on test_mode already blocks clk at each mux, but the timer's
# clock check does not see it and reports two clocks on every register behind
# the mux, so the clk arc is disabled as well.
foreach mux {u_req_mux u_pa_mux u_pb_mux u_sck_mux} {
  set_disable_timing -from A1 -to X [get_cells u_core/u_clk_rst/$mux/u_mux]
}
