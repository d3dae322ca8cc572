include = "signoff/gla_top.limits.toml"
design = "designs/gla_top.json"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc = ["constraints/gla_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gla_top_shift.sdc"]

[[macro]]
name = "gla_lane"

[[macro]]
name = "gla_gate"

# Scan ports in functional mode carry no data, and the SDC gives them the partition budget.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.647]
output_ns = [0.0, 0.647]
