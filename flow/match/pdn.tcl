# Matcher power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# A pair every 40 um keeps each rail within 20 um of a via stack, for the 1%
# share of the drop inside the matcher.
add_pdn_stripe -grid core -layer TopMetal1 -width 3.2 -pitch 40.0 -spacing 16.8 -offset 8.0

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
