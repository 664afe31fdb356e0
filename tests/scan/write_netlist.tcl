# Netlist of a placed database, without the physical-only cells as in the
# flow's final netlist
read_db $::env(SCAN_ODB)

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {COVER CORE_SPACER PAD_SPACER}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
