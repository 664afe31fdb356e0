include = "signoff/match.limits.toml"
design = "designs/match.json"

[files]
synth = "build/match/synth.v"
odb = "build/match/final.odb"
gds = "build/match/final.gds"

[[mode]]
name = "func"
sdc = ["sdc/match_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/match_shift.sdc"]
