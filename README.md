# Hickory-GLA

Hickory-GLA is the gated linear-attention engine of one compute tile of an
AI inference accelerator. It takes the query, key, value and gate-logit
projections of four heads (head dimension 64) as an MXFP8 stream, keeps each
head's 64x64 FP32 state, and returns the attention output as a BF16 stream,
in 64-token chunks. It is built from RTL to GDS on ASAP7 at 900 MHz as three
levels: `gla_lane` (placed four times, seven SRAMs each), `gla_gate` (six
SRAMs) and `gla_top`.

![gla_top after global routing](runs/gla_top_route.png)

*`gla_top` after global routing (668 x 334 um, a 2:1 outline): the four lanes
in the quadrants, mirrored so that their pins face the gate in the centre
column, the top's own cells (blue) in the channels, with the output merge
split by bit north and south of the gate and its output stage in the east
edge channel, and spare groups in red (runs, gla_top_route).*

**Status: not signed off.** The RTL, testbench, reference model, constraints
and flow are complete at full size. `gla_gate` is routed clean, streamed to
GDS and through a full, recorded `signoff` run, which passes 24 checks and
misses setup by 2.0 ps at one endpoint, hold by 0.8 ps at one endpoint, the
slew limit on one net, and the rtl proof where synthesis re-encoded state
machines. `gla_lane` is globally routed on its final RTL; its detailed route
was killed for memory and has not been rerun to the end. `gla_top` routes
globally with no overflow but misses timing badly, mostly on shift paths
into the register clock. RTL freeze has not been declared.

## Targets and measured results

Figures are from commits `1a46975` (RTL) and `f05a770` (partition flow), and
the top's run at commit `a51a936`, each recorded in the run named in the last
column. The gate's timing, DRC, IR drop and power are sign-off figures from
its recorded run (`runs/signoff.csv`); the lane's and the top's are estimates
before detailed routing, and the top's rest on the lane's clock-tree views.

| target | requirement | measured | where |
|---|---|---|---|
| chunk time, four heads, load included | at most 60,000 cycles | 48,854 | bench run `workload` (`FIGURE chunk_cycles`) |
| function against the model | bit for bit | all twelve bench runs pass; the gate's netlists pass every gate-level run | `signoff run signoff/gla_top.toml --only bench`; runs, gla_gate_signoff |
| accuracy against FP64 GLA | stated tolerances | 8 of 8 cases within | `python3 -m model.check_accuracy` |
| coverage | 90% of lines and branches | 100% of lines, 99.9% of branches (top bench) | runs, bench_and_mutants |
| mutants caught | 85% of 30, 70% of 20 in control | top 26 of 30, 18 of 20; gate 90%, 100% | runs, bench_and_mutants and gla_gate_signoff |
| lane cells | about 23,000 | 61,523 at synthesis | runs, partition_route |
| gate cells | about 19,000 | 40,427 at synthesis | runs, partition_route |
| top logic cells | about 10,000 | 5,518 at synthesis | runs, gla_top_place |
| SRAMs | 34 | 34 (4 x 7 + 6) | RTL |
| core clock at SS, 0.63 V, 100 C | 900 MHz | gate -2.0 ps at one endpoint (sign-off; +27.6 ps after the threshold ECO in sign-off's slack check); lane +13.0 ps at global routing; top -1,344.8 ps after global routing, -158 ps on register paths | runs, gla_gate_signoff, partition_route and gla_top_route |
| hold at SS and FF | clean | gate -0.8 ps at one endpoint at FF (sign-off; +3.3 ps after the ECO); lane met at global routing; top -171 ps | same |
| slew, capacitance, fanout | within limits | gate 34 pins of one net at 331 ps against 320 | runs, gla_gate_signoff |
| utilization and shape | lane 52% (3:2), gate 54% (square), top 2:1 with channels of at most 12 um | lane 52.0%, 1.4964; gate 54.0%, 1.0000; top 2.0000, channels 8.83 to 11.79 um | floorplan check |
| SLVT share | at most 32% a level | lane 8.1% (global route), gate 3.8%, top 20.7% (global route) | floorplan check |
| spare groups | about 2% of cell area, no site over 30 um from one | lane 1.99%, gate 1.85%, each with every site covered; top 9.09% with every site covered (open) | floorplan check |
| scan | full scan, chains in one clock domain | 4 chains a partition, 5 at the top, every scan flop traced; the gate's routed chains shift without error | floorplan check, `make scan-gla_gate` |
| static IR drop | 3% in all (1% a partition, 2% top) | gate 0.48% | runs, gla_gate_signoff |
| routing, DRC, LVS | clean | gate routed clean, DRC clean, LVS passes; lane and top globally routed with no overflow | runs, partition_route and gla_top_route |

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

`make signoff` takes every level to GDS (partitions first, then their views,
then the top), runs `signoff` on each level, and then the project's own
checks: the floorplan and scan-chain check on each final database, the scan
shift simulation through every chain (`make scan-LEVEL`), the four-state
simulation and flat timing across the hierarchy (`make flat-timing`). It
takes hours. `make handoff` collects GDS, netlists, SPEF, LEF, Liberty and
SDC in `build/handoff`. Stage targets: `synth-`, `floorplan-`, `place-`,
`cts-`, `route-`, `final-LEVEL`, `views-PARTITION`,
`check-floorplan-LEVEL`, and `eco-LEVEL`, which swaps threshold flavours on a
routed level's final database into the flow variant `eco`. The reference model regenerates the test cases
with `python3 -m model.make_cases` and checks them with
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

- The gate misses setup by 2.0 ps (`feed_valid` to a clock-gate enable,
  where the flow's own timing reads +23 ps) and hold by 0.8 ps. The
  threshold-swap ECO (`make eco-LEVEL`) closes both: a full run on its
  database fails only rtl and electrical. `make signoff` does not build
  that variant yet, so the gate's configuration names the rebuilt database.
- The gate's slew misses are on one 104-sink net, which needs a split or a
  larger driver. The flow's repair should keep a slew margin at the next
  build.
- The rtl proof fails where synthesis re-encodes state machines (the gate's
  sequencer phase became one-hot). The next build should keep them as
  written (Yosys `synth -nofsm`), at every level.
- The lane's detailed route needs about 27 GB at eight threads and was
  killed by the kernel beside two other routers. It must run with at most
  one smaller router beside it.
- The top's flow SDC times `scan_in[4]`, `scan_out[4]` and `scan_en` into the
  register clock against the core clock (-1,345 ps after global routing).
  Hold at the input stream misses by 130 to 171 ps after routing, because the
  tree was balanced on placement estimates. The top's detailed route needs
  more than 10 GB at four threads.
- The routed ECO with new cells (hold buffers and an incremental route) did
  not converge, so only threshold swaps are scripted.
- The top's spare groups cannot be both about 2% of its cell area and
  within 30 um of every site.
- Flat timing, the lane's and the top's sign-off runs and RTL freeze wait for
  the routed lane and top.
- The cell counts are about 2.5 times the plan's, at the plan's area per
  cell; the locked sizes are twice the requirements' (`locked-cells`).
