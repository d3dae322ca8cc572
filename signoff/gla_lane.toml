include = "signoff/gla_lane.limits.toml"
design = "designs/gla_lane.json"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]
