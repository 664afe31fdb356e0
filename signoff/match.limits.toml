# Katun-SCH matcher partition: the specification's limits

kind = "block"
kit = "ihp-sg13g2"

# Planned size of this level
cells = 40000

[limits]
# This level's share of the 3% static drop
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
# Supply up to TopMetal2, so that the block's own GDS can carry TopMetal2
# and meet the kit's density rule for it at this level
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.2727
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.22]
