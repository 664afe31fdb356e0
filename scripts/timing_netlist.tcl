# Netlist of one routed level for the timing checks
read_db $::env(NETLIST_ODB)

# The flow's final netlist leaves out the antenna diodes, but the extractor
# sees them as pins on their nets, and a routed net often passes through the
# diode's pin. Without the diode STA would drop that node and lose every load
# behind it, so only cells without a signal pin are left out here.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
