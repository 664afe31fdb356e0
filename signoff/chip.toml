include = "signoff/chip.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/chip/synth.v"
odb = "build/chip/final.odb"
gds = "build/chip/final.gds"

[[mode]]
name = "func"
sdc = ["sdc/chip_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/chip_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "katun_match"
lef = "build/match/katun_match.lef"
gds = "build/match/final.gds"
lib = { slow = "build/match/katun_match_slow.lib", typical = "build/match/katun_match_typ.lib", fast = "build/match/katun_match_fast.lib" }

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
