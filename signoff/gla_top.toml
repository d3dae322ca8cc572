include = "signoff/gla_top.limits.toml"
design = "designs/gla_top.json"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]
