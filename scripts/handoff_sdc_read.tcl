# A hand-off SDC read on its netlist, for the read-back check
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)

puts "sdc read begins"
read_sdc $::env(HANDOFF_SDC_IN)
puts "sdc read: [llength [all_clocks]] clocks, [llength [get_ports *]] ports"
