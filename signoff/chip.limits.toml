# Katun-SCH chip, top level: the specification's limits

kind = "block"
kit = "ihp-sg13g2"

# Planned size of this level alone (the matcher partition is a macro here)
cells = 32000

[limits]
# 3% static drop per rail, shared as 2% here and 1% inside the matcher
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
# Filled chip
density = true

# Core clock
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

# Asynchronous input clocks
[[timing.clock]]
name = "req_clk"
modes = ["func"]
period_ns = 10.0

[[timing.clock]]
name = "pa_clk"
modes = ["func"]
period_ns = 14.5454

[[timing.clock]]
name = "pb_clk"
modes = ["func"]
period_ns = 14.5454

[[timing.clock]]
name = "spi_sck"
modes = ["func"]
period_ns = 50.0

# Forwarded clocks, clk/2 at their output ports
[[timing.clock]]
name = "gnt_clk"
modes = ["func"]
period_ns = 14.5454

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 14.5454

[[timing.clock]]
name = "gnt_clk"
modes = ["shift"]
period_ns = 100.0
optional = true

[[timing.clock]]
name = "cfg_clk"
modes = ["shift"]
period_ns = 100.0
optional = true

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.22]

# Request bus
[[timing.port]]
name = "req_data*"
modes = ["func"]
input_ns = [0.8, 4.5]

[[timing.port]]
name = "req_valid"
modes = ["func"]
input_ns = [0.8, 4.5]

[[timing.port]]
name = "req_mark"
modes = ["func"]
input_ns = [0.8, 4.5]

# Peer buses in
[[timing.port]]
name = "pa_data*"
modes = ["func"]
input_ns = [1.0, 5.8]

[[timing.port]]
name = "pa_frame"
modes = ["func"]
input_ns = [1.0, 5.8]

[[timing.port]]
name = "pb_data*"
modes = ["func"]
input_ns = [1.0, 5.8]

[[timing.port]]
name = "pb_frame"
modes = ["func"]
input_ns = [1.0, 5.8]

# Grant bus out
[[timing.port]]
name = "gnt_data*"
modes = ["func"]
output_ns = [0.0, 5.8]
load_ff = 8000

[[timing.port]]
name = "gnt_frame"
modes = ["func"]
output_ns = [0.0, 5.8]
load_ff = 8000

[[timing.port]]
name = "gnt_clk"
modes = ["func"]
load_ff = 8000

# Configuration bus out
[[timing.port]]
name = "cfg_data*"
modes = ["func"]
output_ns = [0.0, 7.3]
load_ff = 8000

[[timing.port]]
name = "cfg_frame"
modes = ["func"]
output_ns = [0.0, 7.3]
load_ff = 8000

[[timing.port]]
name = "cfg_clk"
modes = ["func"]
load_ff = 8000

# SPI
[[timing.port]]
name = "spi_mosi"
modes = ["func"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = "spi_csn"
modes = ["func"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = "spi_miso"
modes = ["func"]
output_pct = [0.0, 40.0]
load_ff = 8000

# Alarm out
[[timing.port]]
name = "alarm"
modes = ["func"]
load_ff = 8000

# Throughput: one complete schedule per slot of 32 core cycles
[[goal]]
figure = "bench_slot_cycles"
max = 32.0

# Latency: slot mark at the request pins to the first voted configuration beat
[[goal]]
figure = "bench_max_latency_cycles"
max = 64

# Outline at the specification's 52% starting utilization. The cells of both
# levels and the SRAMs of the final RTL take 53.0% of a 1888.80 x 1814.40 um
# core (run C15, about 1.816 mm2); at 52% that is a core of about 3.49 mm2
# and, with the 350 um of pad ring, seal ring and core ring on each side, a
# die of about 6.61 mm2. The figure at RTL freeze (6.52 mm2) is superseded by
# the reviewed RTL changes made since.
[[goal]]
figure = "die_area_um2"
max = 6620000
