# Pin list of layout C31 for flow/chip/eco_pins.tcl, outside the build. It ran
# at commit a687a0b, where the list stood in flow/chip/eco_pins.tcl itself.

# Sign-off read these two pins over their limits after the four-round ECO
# (run C31f), and the rounds left them as they were. At bank 0's A_DIN[7]
# hold missed by 0.0074 ns at fast, where the ECO's hold repair estimated the
# net again and read +0.05 ns. At bank 1's A_DIN[17] the slew at slow was
# 0.614 ns against the SRAM's 0.595 ns. A cell beside each pin gives the pin
# a short wire of its own. A buf_1 at bank 0's pin gained only 3.8 ps of the
# 7.4, since the shorter wire took back most of its delay (run C31g), so that
# pin gets the shortest delay cell. Its write data have 4.2 ns of setup to
# spare.
set pins {
  {u_core/g_bank[0].u_bank/u_sram/u_macro/A_DIN[7]} sg13g2_dlygate4sd1_1 hold_pin_0
  {u_core/g_bank[1].u_bank/u_sram/u_macro/A_DIN[17]} sg13g2_buf_4 slew_pin_0
}
set drivers {}
