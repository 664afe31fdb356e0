include = "signoff/match.limits.toml"
design = "designs/match.json"

[files]
synth = "build/orfs/match/results/ihp-sg13g2/match/base/1_2_yosys.v"
odb = "build/orfs/match/results/ihp-sg13g2/match/base/6_final.odb"
gds = "build/orfs/match/results/ihp-sg13g2/match/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["sdc/match_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/match_shift.sdc"]

# The reset tree of the partition gets the larger share of the cycle
[[timing.port]]
name = "rst_n"
input_ns = [0.1, 2.0]

# Registered partition ports, with the other half of the cycle left to the top
[[timing.port]]
name = "*"
input_ns = [0.1, 4.5]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
reason = "scan chains are stitched by the flow; the RTL declares the ports and ties scan_out low"
stage = "layout"
