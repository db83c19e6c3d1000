include = "signoff/bme.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/bme/base/1_2_yosys.v"
odb = "build/flow/results/asap7/bme/base/6_final.odb"
gds = "build/flow/results/asap7/bme/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bme_func.sdc"]

[[mode]]
name = "ring"
sdc = ["constraints/bme_ring.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bme_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"
