include = "signoff/chip.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/orfs/chip/results/ihp-sg13g2/chip/base/1_2_yosys.v"
odb = "build/orfs/chip/results/ihp-sg13g2/chip/base/6_final.odb"
gds = "build/finish/katun_chip.gds"

[[mode]]
name = "func"
sdc = ["sdc/chip_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/chip_shift.sdc"]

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

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "katun_match"
lef = "build/orfs/match/results/ihp-sg13g2/match/base/katun_match.lef"
gds = "build/orfs/match/results/ihp-sg13g2/match/base/6_final.gds"
lib = { slow = "build/orfs/match/results/ihp-sg13g2/match/base/katun_match_slow.lib", typical = "build/orfs/match/results/ihp-sg13g2/match/base/katun_match_typ.lib", fast = "build/orfs/match/results/ihp-sg13g2/match/base/katun_match_fast.lib" }

# Clock dividers of the two forwarded buses, clk/2 inside the chip
[[timing.clock]]
name = "gnt_div"
modes = ["func"]
period_ns = 14.5454

[[timing.clock]]
name = "cfg_div"
modes = ["func"]
period_ns = 14.5454

# Static test pins, the reset and the asynchronous alarm
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"

# Scan shift at 20 MHz: scan in on the peer A pins, scan out on the grant pins
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [1.0, 20.0]
output_ns = [0.0, 20.0]
load_ff = 8000

# The output pads drive the 8 pF board loads of the specification, beyond the
# pads' own Liberty limits
[[timing.macro_pin]]
name = ["u_pad_gnt_clk/pad", "u_pad_gnt_frame/pad", "u_pad_gnt_data_*/pad", "u_pad_cfg_clk/pad", "u_pad_cfg_frame/pad", "u_pad_cfg_data_*/pad", "u_pad_spi_miso/pad", "u_pad_alarm/pad"]
reason = "8 pF board loads of the specification, beyond the output pads' Liberty limits and within their tables"

[[inserted]]
hold = { scan_en = 0 }
reason = "scan flops are swapped in after synthesis and stitched by the flow"
stage = "layout"
