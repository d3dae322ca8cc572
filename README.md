# Hickory-GLA

Hickory-GLA is the gated linear-attention engine of one compute tile of an
AI inference accelerator. It takes the query, key, value and gate-logit
projections of four heads (head dimension 64) as an MXFP8 stream, keeps each
head's 64x64 FP32 state, and returns the attention output as a BF16 stream,
in 64-token chunks. It is built from RTL to GDS on ASAP7 at 900 MHz as three
levels: `gla_lane` (placed four times, seven SRAMs each), `gla_gate` (six
SRAMs) and `gla_top`.

![gla_top after placement](runs/gla_top_queue_place.png)

*`gla_top` after placement, run F (668 x 334 um, a 2:1 outline): the four lanes in
the quadrants, mirrored so that their pins face the gate in the centre
column, the output merge and queue (blue) in the open ends north and south
of the gate, the input and feed stages in the west middle channel, and the
spare groups in red (runs, gla_top_queue).*

**Status: not signed off.** The RTL, testbench, reference model, constraints
and flow are complete at full size. Both partitions are routed clean and
streamed to GDS. `gla_gate`'s result is now its routed ECO database, on
which sign-off passes every timing, clock and electrical item; its only open
item is the rtl check, a fault of the tool (it passes on the floorplan
database and fails from the chain stitching on, where only scan wiring
changes). `gla_lane`'s result is also its routed ECO database, which mends
its one slew miss; a sign-off run of it (with the pending list of the
time) passed 27 checks and failed only on the pending row that the fix
made stale, which is now gone. `gla_top` now places
its output queue in the centre column and its feed stage near the gate; after
its clock tree it misses setup by 16 ps and hold by 47 ps at its stream
inputs, and its global route has not reached zero overflow, so it has no
routed database yet. RTL freeze has not been declared.

## Targets and measured results

Figures are from commit `acdef47`: the partitions' routed ECO databases
(partition flow of `cc5948f`, RTL of `1a46975`) and the top's run H (runs,
gla_top_queue), each recorded in the run named in the last column. The
partitions' timing, DRC, IR drop and power are sign-off figures from the
runs in runs, partition_eco (`runs/signoff.csv` still holds the rows of
their threshold-swap databases; power 66.9 mW a lane and 44.2 mW the gate at
the bench's activity); the top's are the flow's own after its clock tree.

| target | requirement | measured | where |
|---|---|---|---|
| chunk time, four heads, load included | at most 60,000 cycles | 48,855 | bench run `workload` (`FIGURE chunk_cycles`) |
| function against the model | bit for bit | all bench runs pass; both partitions' netlists pass every gate-level run (20 of 20) | `signoff run signoff/gla_top.toml --only bench`; runs, gla_gate_signoff |
| accuracy against FP64 GLA | stated tolerances | 8 of 8 cases within | `python3 -m model.check_accuracy` |
| coverage | 90% of lines and branches | 100% of lines, 99.9% of branches (top bench) | runs, top_merge |
| mutants caught | 85% of 30, 70% of 20 in control | top 26 of 30, 19 of 20; gate and lane pass | runs, bench_and_mutants and gla_gate_signoff |
| lane cells | about 23,000 | 61,559 at synthesis | runs, partition_route |
| gate cells | about 19,000 | 40,302 at synthesis | runs, partition_route |
| top logic cells | about 10,000 | 7,996 at synthesis | runs, gla_top_queue |
| SRAMs | 34 | 34 (4 x 7 + 6) | RTL |
| core clock at SS, 0.63 V, 100 C | 900 MHz | gate +15.3 ps and lane +25.4 ps (sign-off, met); top -16.2 ps after the clock tree (flow's own, run H) | runs, partition_eco, partition_route and gla_top_queue |
| hold at SS and FF | clean | gate +4.4 ps and lane +3.7 ps (sign-off, met); top -46.6 ps at its stream inputs after the tree (flow's own, run H) | same |
| slew, capacitance, fanout | within limits | gate and lane clean; clock slew at most 30.0 ps (gate) and 56.1 ps (lane) at TT | runs, partition_eco |
| utilization and shape | lane 52% (3:2), gate 54% (square), top 2:1 with channels of at most 12 um | lane 52.0%, 1.4964; gate 54.1%, 1.0000 (ECO databases); top 2.0000, channels 8.83 to 11.79 um | floorplan check |
| SLVT share | at most 32% a level | lane 8.7%, gate 3.7% (ECO databases), top 20.7% (previous build's global route) | floorplan check |
| spare groups | about 2% of cell area, no site over 30 um from one | lane 1.98%, gate 1.85%, each with every site covered; top 9.09% with every site covered (open) | floorplan check |
| scan | full scan, chains in one clock domain | 4 chains a partition holding every scan flop, 5 at the top; both partitions' routed chains shift without error | floorplan check, `make scan-LEVEL` |
| static IR drop | 3% in all (1% a partition, 2% top) | gate and lane: ir check passes | runs, gla_gate_signoff |
| routing, DRC, LVS | clean | both partitions routed to zero markers; DRC and LVS pass on both | runs, partition_route and gla_gate_signoff |

The planned cell counts were off by a factor of about 2.5 at the plan's
area per cell. As the plan asks, the outlines follow the synthesized size
and no function was cut (runs, Synthesis).

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what
it needs. It runs:

- `signoff lock`, and `signoff run` with
  `--only lock,design,bench,coverage,mutants` on the top and
  `--only lock,design` on the partitions;
- the four-state simulation (`make xcheck`) and its failing self-test;
- the lane's flow through global placement (scan inserted and stitched) and
  the floorplan and scan-chain check;
- `signoff run --early` on every level.

`make signoff` takes every level to GDS and through the threshold-swap ECO
stage (partitions first, then their views, then the top), runs `signoff` on
each level's ECO database, and then the project's own
checks: the floorplan and scan-chain check on each final database, the scan
shift simulation through every chain (`make scan-LEVEL`), the four-state
simulation and flat timing across the hierarchy (`make flat-timing`). It
takes hours. `make handoff` collects GDS, netlists, SPEF, LEF, Liberty and
SDC in `build/handoff`. Stage targets: `synth-`, `floorplan-`, `place-`,
`cts-`, `route-`, `final-LEVEL`, `views-PARTITION`,
`check-floorplan-LEVEL`, and `eco-LEVEL`, which swaps threshold flavours on a
routed level's final database into the flow variant `eco`, the level's
result. The reference model regenerates the test cases with `python3 -m model.make_cases` and checks them with
`python3 -m model.selftest` and `python3 -m model.check_accuracy`.

Tools: the machine's `signoff` command (the project's sign-off, required),
OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), OpenROAD and
OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout,
Python 3 with NumPy and mpmath.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | RTL by level (`lane`, `gate`, `top`) and the common wrappers |
| `sim/` | behavioural model of the kit's `fakeram_256x128` |
| `tb/` | top-level testbench, scan shift and four-state benches |
| `model/` | bit-accurate reference model, FP64 reference, case generator |
| `tests/cases/` | generated test cases |
| `constraints/` | SDC by level and mode |
| `flow/`, `scripts/` | ORFS configuration and hooks (floorplan, grid, spares, scan, clock tree, views), floorplan check, flat timing |
| `designs/`, `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, design review, floorplan, budgets, integration notes, model |
| `runs/` | table of runs and their records |

## Open items

Every open miss with its figure is in `signoff/pending`.

- The top's global route does not reach zero overflow. With the queue in
  the centre column the east row channel is clear. With only the gate open
  to M7 for the router (run H), 846 of the 901 overflow left after 15
  iterations are three nets that cross the gate straight in x (a scan link
  and repeater segments that repair placed for a straight wire); with the
  lanes open to M7 too, the gcells along the pin faces of lanes 1 and 3
  overflowed instead (runs, gla_top_queue).
- The top misses hold at its stream inputs after the tree (-46.6 ps at FF
  in H, setup -16.2 ps): every stream input needs about 80 ps of delay at
  FF, since the budgets' reference register is timed early and the port
  flop late, and setup leaves no room for it on `u_input.pin_valid`. The
  tree hook now hangs port registers nearer the registers' mean.
- The gate's rtl check fails from the chain stitching on, a fault of the
  tool (`tool:` row); the check on the floorplan database and equivalence
  of the routed netlist to the synthesized one stand in.
- The top's spare groups cannot be both about 2% of its cell area and
  within 30 um of every site.
- Flat timing, the top's sign-off run and RTL freeze wait for the routed
  top.
- The cell counts are about 2.5 times the plan's, at the plan's area per
  cell; the locked sizes are twice the requirements' (`locked-cells`).
