# Chip, for the implementation flow

source sdc/chip_func_clocks.sdc

# Mission clocks, so that the tree is built for them
set_case_analysis 0 [get_ports test_mode]
source sdc/chip_func_muxes.sdc

source sdc/chip_margins.sdc
source sdc/chip_func_ports.sdc
source sdc/chip_crossings.sdc

# The scan enable stays free, so that placement and repair see the shift
# paths at the functional period. Sign-off holds it by case analysis.
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival clk] -max 0.0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0.1 [get_ports scan_en]
# It is static in mission mode and moves at the tester's pace in test, so its
# tree to every flop is bounded at two cycles instead of one.
# The chip testbench asserts that the pins stay static in mission mode.
set_max_delay 14.0 -from [get_ports scan_en]

# Scan paths from one domain into another exist only in shift, where every
# domain runs on clk and sign-off's shift mode times them. Here they would be
# timed between unrelated mission clocks, so they are cut. The matcher's scan
# inputs count with the flops' SCD pins: the scan-in pins drive them, and
# the crossing bound from pa_clk into clk held them to 7 ns (-0.28 ns at
# global route on run C19).
set mission_clocks {clk req_clk pa_clk pb_clk spi_sck gnt_div cfg_div}
set scan_cut_pins [concat [get_pins -hierarchical */SCD] [get_pins u_core/u_match/scan_in*]]
foreach launch $mission_clocks {
  foreach capture $mission_clocks {
    if {$launch ne $capture} {
      set_false_path -from [get_clocks $launch] -to [get_clocks $capture] -through $scan_cut_pins
    }
  }
}

# The flow's slew target is tighter than the library's limit, so that the
# repairs buffer a long or heavily loaded net that is legal but slow. On run
# C19 a nor4_2 drove 0.19 pF with 2.5 ns of slew on the request broadcast,
# the reset synchronizer's gate 0.21 pF with 2.2 ns, and one buffer took the
# gnt_data[5] latch's 0.78 pF of wire to its pad's multiplexer with 2.0 ns at
# the far end, all under the limit and left as they were. Sign-off judges the
# library's limits.
set_max_transition 1.0 [current_design]
