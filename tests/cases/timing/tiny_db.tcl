# Database and SPEF of the failure cases
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_verilog [file join [file dirname [info script]] tiny.v]
link_design tiny

initialize_floorplan -die_area {0 0 400 400} -core_area {20 20 380 380} -site CoreSite
make_tracks
place_pins -hor_layers Metal3 -ver_layers Metal2

# Cells in a row, 8 um apart, so that every net has some wire
set x 20000
foreach inst [[ord::get_db_block] getInsts] {
  $inst setLocation $x 200000
  $inst setPlacementStatus PLACED
  incr x 8000
}

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $::env(CASE_OUT)/tiny.spef
write_db $::env(CASE_OUT)/tiny.odb
