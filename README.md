# Hickory-GLA

Hickory-GLA is the gated linear-attention engine of one compute tile of an
AI inference accelerator. It takes the query, key, value and gate-logit
projections of four heads (head dimension 64) as an MXFP8 stream, keeps each
head's 64x64 FP32 state, and returns the attention output as a BF16 stream,
in 64-token chunks. It is built from RTL to GDS on ASAP7 at 900 MHz as three
levels: `gla_lane` (placed four times, seven SRAMs each), `gla_gate` (six
SRAMs) and `gla_top`.

![gla_top after its clock tree](runs/gla_top_congestion.png)

*`gla_top` after its clock tree (668 x 334 um, a 2:1 outline): the four
lanes in the quadrants, mirrored so that their pins face the gate in the
centre column, the top's own cells (blue) in the channels, spare groups in
red, and in magenta the gcells that global routing left overflowed, in and
over the row channel between the east lanes (runs, gla_top_tree).*

**Status: not signed off.** The RTL, testbench, reference model, constraints
and flow are complete at full size. Both partitions are routed clean,
through the threshold-swap ECO stage, streamed to GDS and through full
`signoff` runs. `gla_lane` passes 27 checks (slack, rtl, DRC, LVS among
them) and misses only the slew limit at one pin (328 ps against 320).
`gla_gate` passes 25 checks, setup among them, and misses hold by 4.8 ps on
one scan link and clock slew at one pin (71 ps at TT against 60); its rtl
check is listed as a fault of the tool (it passes on the floorplan database
and fails from the chain stitching on, where only scan wiring changes).
`gla_top` was taken through its clock tree with the pipelined merge: it
misses setup by 420 ps after the tree, and its global route overflows in the
row channel between the east lanes, so it has no routed database yet. RTL
freeze has not been declared.

## Targets and measured results

Figures are from commit `639ca8a` (partition flow of `cc5948f`, RTL of
`1a46975` for the partitions, ECO script of `639ca8a`) and `f757e0d` (the
top's RTL), each recorded in the run named in the last column. The
partitions' timing, DRC, IR drop and power are sign-off figures from their
recorded runs (`runs/signoff.csv`; power 66.9 mW a lane and 44.2 mW the gate
at the bench's activity); the top's are the flow's own after its clock tree.

| target | requirement | measured | where |
|---|---|---|---|
| chunk time, four heads, load included | at most 60,000 cycles | 48,855 | bench run `workload` (`FIGURE chunk_cycles`) |
| function against the model | bit for bit | all bench runs pass; both partitions' netlists pass every gate-level run (20 of 20) | `signoff run signoff/gla_top.toml --only bench`; runs, gla_gate_signoff |
| accuracy against FP64 GLA | stated tolerances | 8 of 8 cases within | `python3 -m model.check_accuracy` |
| coverage | 90% of lines and branches | 100% of lines, 99.9% of branches (top bench) | runs, top_merge |
| mutants caught | 85% of 30, 70% of 20 in control | top 26 of 30, 19 of 20; gate and lane pass | runs, bench_and_mutants and gla_gate_signoff |
| lane cells | about 23,000 | 61,559 at synthesis | runs, partition_route |
| gate cells | about 19,000 | 40,302 at synthesis | runs, partition_route |
| top logic cells | about 10,000 | 7,244 at synthesis | runs, gla_top_tree |
| SRAMs | 34 | 34 (4 x 7 + 6) | RTL |
| core clock at SS, 0.63 V, 100 C | 900 MHz | gate +15.3 ps and lane +25.9 ps (sign-off, met); top -420.3 ps after the clock tree (`feed_ready` and the input stream) | runs, gla_gate_signoff, partition_route and gla_top_tree |
| hold at SS and FF | clean | gate -4.8 ps on one scan link at FF (sign-off); lane +3.8 ps (sign-off, met) | same |
| slew, capacitance, fanout | within limits | gate clean, lane one pin at 328 ps against 320; gate clock slew 71 ps at one pin at TT (60 ps limit) | runs, gla_gate_signoff |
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

- The gate misses hold by 4.8 ps at FF on one scan link whose cells have no
  slower flavour left, and one gate clock pin has 71 ps of slew at TT
  against 60 ps; the lane has one pin at 328 ps of slew against 320. Each
  needs a new cell and an incremental route. `make eco-route-LEVEL` places
  them, but its detailed route did not converge on the gate (DRT-1231 on
  scan-enable pins; runs, partition_eco), so sign-off uses the swap-only ECO.
- The gate's rtl check fails from the chain stitching on, a fault of the
  tool (`tool:` row); the check on the floorplan database and equivalence
  of the routed netlist to the synthesized one stand in.
- The top: the two merge buses (512 wires) and the output queue meet in the
  8.7 um row channel between lanes 1 and 3, where global routing overflows
  (33,770 after 20 extra iterations); soft keep-outs on the row channels,
  the queue flops at the east pins and the merge joined at the gate's east
  face were all worse. After the tree it
  misses setup by 420 ps on `feed_ready` and the input stream, and 4,036
  hold buffers fill the channels (runs, gla_top_tree).
- The top's spare groups cannot be both about 2% of its cell area and
  within 30 um of every site.
- Flat timing, the top's sign-off run and RTL freeze wait for the routed
  top.
- The cell counts are about 2.5 times the plan's, at the plan's area per
  cell; the locked sizes are twice the requirements' (`locked-cells`).
