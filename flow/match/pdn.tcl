# Matcher power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# The supply pins are TopMetal2 stubs at the west and east edges, which
# flow/match/supply_pins.tcl cuts from the straps after pdngen
define_pdn_grid -name core -voltage_domains CORE

add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# A pair every 40 um keeps each rail within 20 um of a via stack, for the 1%
# share of the drop inside the matcher.
add_pdn_stripe -grid core -layer TopMetal1 -width 3.2 -pitch 40.0 -spacing 16.8 -offset 8.0

# Straps at the chip's width and pitch, edge to edge, so that the chip's
# straps of the same net end on them. Their centers are offset from the core
# so that the 31 straps leave 15.72 um below and above, and the chip's next
# straps on either side lie 4.48 um outside the outline.
add_pdn_stripe -grid core -layer TopMetal2 -width 4.8 -pitch 50.0 -spacing 20.2 -offset 10.56 \
  -starts_with GROUND -extend_to_boundary

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}
