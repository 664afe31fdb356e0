# Chip power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core ring and mesh, fed by the core supply pads. The ring's TopMetal2 sides
# are 8 um wide, so they stand 5 um apart (TM2.bR), and the ring sits 6 um off
# the core so that no mesh strap runs within 5 um of it.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} -widths {8.0 8.0} -spacings {5.0 5.0} \
  -core_offsets {6.0 6.0} -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -pitch 50.0 -spacing 19.0 -offset 12.0 \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 4.8 -pitch 50.0 -spacing 20.2 -offset 12.0 \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAMs bring VDD!, VDDARRAY! and VSS! up on Metal4, so Metal5 straps cross
# them and join the TopMetal1 mesh above.
define_pdn_grid -macro -name sram -cells RM_IHPSG13_2P_256x32_c2_bm_bist -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 16.0 -spacing 6.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# The matcher's supplies come up on TopMetal1 and meet the top's TopMetal2
define_pdn_grid -macro -name match -cells katun_match -voltage_domains CORE
add_pdn_connect -grid match -layers {TopMetal1 TopMetal2}
