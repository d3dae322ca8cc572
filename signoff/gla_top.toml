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
lef = "build/flow/results/asap7/gla_lane/eco_route/gla_lane.lef"
gds = "build/flow/results/asap7/gla_lane/eco_route/6_final.gds"
lib = { slow = "build/flow/results/asap7/gla_lane/eco_route/gla_lane_WC.lib", typical = "build/flow/results/asap7/gla_lane/eco_route/gla_lane_TC.lib", fast = "build/flow/results/asap7/gla_lane/eco_route/gla_lane_BC.lib" }

[[macro]]
name = "gla_gate"
lef = "build/flow/results/asap7/gla_gate/eco_route/gla_gate.lef"
gds = "build/flow/results/asap7/gla_gate/eco_route/6_final.gds"
lib = { slow = "build/flow/results/asap7/gla_gate/eco_route/gla_gate_WC.lib", typical = "build/flow/results/asap7/gla_gate/eco_route/gla_gate_TC.lib", fast = "build/flow/results/asap7/gla_gate/eco_route/gla_gate_BC.lib" }

[files]
synth = "build/flow/results/asap7/gla_top/base/1_2_yosys.v"
odb = "build/flow/results/asap7/gla_top/eco/6_final.odb"
gds = "build/flow/results/asap7/gla_top/eco/6_final.gds"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement"

# Scan ports in functional mode carry no data, and the SDC gives them the partition budget.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.647]
output_ns = [0.0, 0.647]

[[coverage.exclude]]
module = "gate_mu_table"
text = ["default: mu = 23'd0;"]
reason = "gate_mu gives the table an offset of at most 25 (0 to 23 from the exponent, 24 and 25 for the small and large logits), so indices with offsets 26 to 31 never occur"

[[coverage.exclude]]
module = "gate_sequencer"
text = ["default: begin"]
reason = "phase is only ever loaded with the seven named phases, so code 7 never occurs"

[[coverage.exclude]]
module = "lane_sequencer"
text = ["default: begin"]
reason = "phase is only ever loaded with the five named phases, so codes 5 to 7 never occur"

[[coverage.exclude]]
module = "lane_fp32_multiply"
text = ["overflow3 || (rounded[30:23] == 8'hFF)"]
reason = "the multiplier only scales a stored state value, which the pass keeps finite, by its decay, which is at most 1 by the specification, and a starting step clears the product, so the product never exceeds the largest FP32"
