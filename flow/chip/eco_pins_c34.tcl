# Pin list of layout C34 for flow/chip/eco_pins.tcl, from sign-off's checks
# on the result of its four-round ECO (E18). C35 is the same layout built
# again (runs/chip_c35.rst).

# After the ECO, setup misses by 0.276 ns at slow on the south idle join
# into loc_start: the join's two gates, kept in their own module, drive 140
# and 106 fF on a nand2_2 and a nor2_2 (0.59 and 0.89 ns). The paths from
# banks_ready to the request FIFO's pop miss by up to 0.218 ns, the worst
# through a nand2_2 west of the matcher with 108 fF on its way to bank 5's
# q_hold. A buffer beside each of those drivers, and beside the nor4_2 that
# makes loc_start, takes the wire off the gate.
set drivers {
  {u_core/u_idle_south/_1_} sg13g2_buf_8 idle_south_buffer_0
  {u_core/idle_south} sg13g2_buf_8 idle_south_buffer_1
  {_00003_} sg13g2_buf_8 pop_buffer_0
  {u_core/loc_start} sg13g2_buf_8 loc_start_buffer_0
}

# Five nets from the south banks to repeaters north of the matcher route
# round it, 2.4 mm on one buf_8, and their north loads see slews of 2.6 to
# 3.1 ns against 2.51. One repeater halfway along each, at the matcher's
# west or east edge where the route runs, takes the north load.
set repeaters {
  net7271 wire12257/A sg13g2_buf_8 cross_repeater_0 552.0 1255.0
  net12254 wire12254/A sg13g2_buf_8 cross_repeater_1 552.0 1265.0
  net7311 wire12249/A sg13g2_buf_8 cross_repeater_2 552.0 1275.0
  net7300 wire12250/A sg13g2_buf_8 cross_repeater_3 552.0 1285.0
  net12145 wire12258/A sg13g2_buf_8 cross_repeater_4 1938.0 1255.0
}

# With these entries, setup still misses by 0.170 ns on six paths from
# banks_ready to the request FIFO's pop (run C34p). The flop lies south of
# the matcher and the slot sequencer that reads it north of it, and the paths
# run on from there along the north side to the west side and back: about
# 6 ns of cells and wire from Q to D. The ECO already gives the flop an
# sdfrbpq_2, the strongest of the kit's scan flops, so no entry here meets
# them (pending row).
