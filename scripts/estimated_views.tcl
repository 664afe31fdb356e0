# Netlist and placement-estimated SPEF of one level, for flat timing before routing
read_db $::env(VIEW_ODB)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $::env(VIEW_OUT)/estimated.spef
write_verilog $::env(VIEW_OUT)/netlist.v
