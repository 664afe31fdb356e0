# Scan flops, before the power grid is built

scan_replace

# At the chip the port reaches the core through its input pad
set block [ord::get_db_block]
set enable_port [$block findBTerm scan_en]
set enable [$enable_port getNet]
if {$enable eq "NULL"} {
  set enable [odb::dbNet_create $block scan_en]
  $enable_port connect $enable
}
foreach iterm [$enable getITerms] {
  set inst [$iterm getInst]
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    set enable [[$inst findITerm p2c] getNet]
  }
}

# Until the chains are stitched, each scan flop shifts its own output, so that
# no scan data pin is left floating.
set scan_flops 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  [$inst findITerm SCE] connect $enable
  set q [$inst findITerm Q]
  set q_net [$q getNet]
  if {$q_net eq "NULL"} {
    set q_net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $q connect $q_net
  }
  [$inst findITerm SCD] connect $q_net
  incr scan_flops
}
puts "Scan flops on [$enable getName]: $scan_flops"
