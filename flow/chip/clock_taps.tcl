# Matcher clock tap

# The matcher's own tree takes about 2 ns at the slow corner. Its clock pin is
# fed from the clk pad's net through two buffers of its own, one beside the pad
# and one beside the pin, and not from a leaf of the top's tree, so that its
# flops arrive with the top's. The cells are made in odb, since insert_buffer
# stops on the parasitics that the tree step has estimated.
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster sg13g2_buf_16]
set core [$block getCoreArea]

set match NULL
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "katun_match"} {
    set match $inst
  }
}
set match_clk [$match findITerm clk]
set pad_clk [[$block findInst u_pad_clk] findITerm p2c]
set root [$pad_clk getNet]

set pin_box [$match_clk getBBox]
set pad_box [$pad_clk getBBox]
set tap_x [expr {[$pin_box xMin] - 40000}]
set tap_y [$pin_box yMin]
set trunk_x [expr {[$core xMin] + 10000}]
set trunk_y [$pad_box yMin]

set trunk [odb::dbInst_create $block $buffer clk_match_trunk]
$trunk setLocation $trunk_x $trunk_y
$trunk setPlacementStatus PLACED
set tap [odb::dbInst_create $block $buffer clk_match_tap]
$tap setLocation $tap_x $tap_y
$tap setPlacementStatus PLACED

set trunk_net [odb::dbNet_create $block clk_match_trunk_net]
$trunk_net setSigType CLOCK
set tap_net [odb::dbNet_create $block clk_match_tap_net]
$tap_net setSigType CLOCK

[$trunk findITerm A] connect $root
[$trunk findITerm X] connect $trunk_net
[$tap findITerm A] connect $trunk_net
[$tap findITerm X] connect $tap_net
$match_clk disconnect
$match_clk connect $tap_net
global_connect
puts "Matcher clock pin on clk_match_trunk at ([expr {$trunk_x / 1000.0}], [expr {$trunk_y / 1000.0}]) and clk_match_tap at ([expr {$tap_x / 1000.0}], [expr {$tap_y / 1000.0}])"
