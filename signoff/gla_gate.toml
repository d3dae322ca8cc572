include = "signoff/gla_gate.limits.toml"
design = "designs/gla_gate.json"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]
