include = "signoff/match.limits.toml"
design = "designs/match.json"

[files]
synth = "build/orfs/match/results/ihp-sg13g2/match/base/1_2_yosys.v"
odb = "build/orfs/match/results/ihp-sg13g2/match/base/6_final.odb"
gds = "build/orfs/match/results/ihp-sg13g2/match/base/6_final.gds"

# The GDS carries its own metal fill, so the density rules hold at this level
[decks]
density = true

# The I/O library serves the pads of the chip's testbench, which exercises
# the matcher where it stands
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# The SRAM of the chip's testbench, by its model
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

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

# Class fields are three bits wide, for up to eight classes. At four classes
# the top bit of each field is 0.
[[allow]]
what = "constant_output"
names = [
  "loc_class[2]", "loc_class[5]", "loc_class[8]", "loc_class[11]",
  "loc_class[14]", "loc_class[17]", "loc_class[20]", "loc_class[23]",
  "loc_class[26]", "loc_class[29]", "loc_class[32]", "loc_class[35]",
  "loc_class[38]", "loc_class[41]", "loc_class[44]", "loc_class[47]",
  "vote_class[2]", "vote_class[5]", "vote_class[8]", "vote_class[11]",
  "vote_class[14]", "vote_class[17]", "vote_class[20]", "vote_class[23]",
  "vote_class[26]", "vote_class[29]", "vote_class[32]", "vote_class[35]",
  "vote_class[38]", "vote_class[41]", "vote_class[44]", "vote_class[47]"
]
reason = "three-bit class fields hold four classes, so each field's top bit is 0"
