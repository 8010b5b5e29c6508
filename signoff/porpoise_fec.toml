include = "signoff/porpoise_fec.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/porpoise_fec/results/1_synth.v"
odb = "build/porpoise_fec/results/6_final.odb"
gds = "build/porpoise_fec/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/porpoise_fec.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/porpoise_fec.sdc"]

[[macro]]
name = "fakeram_256x128"
