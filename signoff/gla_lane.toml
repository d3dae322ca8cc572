include = "signoff/gla_lane.limits.toml"
design = "designs/gla_lane.json"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc = ["constraints/gla_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gla_lane_shift.sdc"]

# Partition budgets, derived in the port budget document from the top's.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage1_n", "u_reset_sync.stage2_n"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through the two-stage reset synchronizer"

[[allow]]
what = "drivers"
names = ["SPARE_G*_TIE"]
reason = "each spare group has a tie-low cell in its gate row and one in its flop row on one tie net, so both drivers always pull low"

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.647]
output_ns = [0.0, 0.647]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[files]
synth = "build/flow/results/asap7/gla_lane/base/1_2_yosys.v"
odb = "build/flow/results/asap7/gla_lane/eco_route/6_final.odb"
gds = "build/flow/results/asap7/gla_lane/eco_route/6_final.gds"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement"
