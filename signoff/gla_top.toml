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
odb = "build/flow/results/asap7/gla_top/eco_route/6_final.odb"
gds = "build/flow/results/asap7/gla_top/eco_route/6_final.gds"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement"

# The register port's crossing (specification, Clocks, resets and modes; interface, Register port).
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request", "u_reg_file.acknowledge"]
modes = ["func"]
reason = "the request crosses into clk and the acknowledge back into reg_clk, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_write", "u_reg_port.request_wdata", "u_reg_port.request_address"]
modes = ["func"]
reason = "the register port holds the request fields from before the request rises until the acknowledge is seen, and the register file uses them only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.read_data"]
to = ["u_reg_port.reg_rdata"]
modes = ["func"]
reason = "the register file holds the read data from before the acknowledge rises, and the register port takes it only when the synchronized acknowledge is first seen"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_sync.stage1_n", "u_reset.u_sync.stage2_n", "u_reg_port.u_core_reset_sync.stage1_n", "u_reg_port.u_core_reset_sync.stage2_n"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through a two-stage reset synchronizer in clk and another in reg_clk"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_port.u_reg_reset_sync.stage1_n", "u_reg_port.u_reg_reset_sync.stage2_n"]
modes = ["func"]
reason = "the register-port reset is asserted asynchronously and released through a two-stage reset synchronizer in reg_clk"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_gate.rst_n", "u_lane*.rst_n"]
modes = ["func"]
reason = "each partition releases the core reset through its own two-stage reset synchronizer, which its own sign-off run checks as a reset crossing"

[[allow]]
what = "drivers"
names = ["SPARE_G*_TIE"]
reason = "each spare group has a tie-low cell in its gate row and one in its flop row on one tie net, so both drivers always pull low"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "reg_addr is a byte address whose bits 1:0 are ignored (interface, Register port)"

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
