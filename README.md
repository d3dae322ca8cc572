# Hickory-GLA

Hickory-GLA is the gated linear-attention engine of one compute tile of an
AI inference accelerator. It takes the query, key, value and gate-logit
projections of four heads (head dimension 64) as an MXFP8 stream, keeps each
head's 64x64 FP32 state, and returns the attention output as a BF16 stream,
in 64-token chunks. It is built from RTL to GDS on ASAP7 at 900 MHz as three
levels: `gla_lane` (placed four times, seven SRAMs each), `gla_gate` (six
SRAMs) and `gla_top`.

![gla_top after placement](runs/gla_top_place.png)

*`gla_top` after placement (669 x 335 um, a 2:1 outline): the four lanes in
the quadrants, mirrored so that their pins face the gate in the centre
column, the top's own cells (blue) in the channels around the gate, spare
groups in red. From the top's first placement, with views of the placed
partitions (runs, gla_top_place).*

**Status: not signed off.** The RTL, testbench, reference model, constraints
and flow are complete at full size. Every level goes through scan insertion
and stitching, placement and the clock tree. The gate is routed and
streamed to GDS, the lane is globally routed, and the top has been placed.
No level has a full `signoff` run yet, so most
sign-off checks (timing on extracted parasitics, DRC, LVS, power and IR drop,
equivalence, gate-level simulation) are open. RTL freeze has not been
declared.

## Targets and measured results

Figures are from this session's commits and runs, each named in the last
column: the bench, coverage and mutant runs on commit `761b716`, the
partition flows on commit `360a7fb` (scan, placement, clock tree and global
routing; later commits leave the partitions' flow inputs unchanged) and the
top's placement run recorded in `runs/gla_top_route.rst`. Timing
before routing uses estimated parasitics and is not a sign-off figure.

| target | requirement | measured | where |
|---|---|---|---|
| chunk time, four heads, load included | at most 60,000 cycles | 48,854 | bench run `workload` (`FIGURE chunk_cycles`) |
| function against the model | bit for bit | all twelve bench runs pass | `signoff run signoff/gla_top.toml --only bench` |
| accuracy against FP64 GLA | stated tolerances | 8 of 8 cases within | `python3 -m model.check_accuracy` |
| coverage | 90% of lines and branches | 100% of lines, 99.9% of branches | runs, bench_and_mutants |
| mutants caught | 85% of 30, 70% of 20 in control | 26 of 30 (86.7%), 18 of 20 (90%) | runs, bench_and_mutants |
| lane cells | about 23,000 | 60,934 at synthesis | flow synthesis report |
| gate cells | about 19,000 | 40,631 at synthesis | runs, gate_pipelining |
| top logic cells | about 10,000 | 5,518 at synthesis | runs, gla_top_place |
| SRAMs | 34 | 34 (4 x 7 + 6) | RTL |
| core clock at SS, 0.63 V, 100 C | 900 MHz | gate +32.0 ps after detailed routing (flow's final report), lane +4.1 ps at global routing; top -97.3 ps at placement with placed partition views | runs, partition_route and gla_top_route |
| hold at SS and FF | clean | gate -4.2 ps at 8 endpoints after detailed routing (flow's final report), lane met at global routing; top -404 ps after its tree on placed views | runs, partition_clock_tree and gla_top_route |
| utilization and shape | lane 52% (3:2), gate 54% (square), top 2:1 with channels of at most 12 um | lane 52.0%, 1.4964; gate 54.1%, 1.0000; top 2.0000, channels 8.83 to 11.79 um | floorplan check |
| SLVT share | at most 32% a level | lane 9.7%, gate 4.0%, top 6.1% | floorplan check |
| spare groups | about 2% of cell area, no site over 30 um from one | lane 2.28%, gate 2.07%, each with every site covered; top 14.69% with every site covered (open) | floorplan check |
| scan | full scan, chains in one clock domain | 4 chains a partition, 5 at the top, every scan flop traced | floorplan check |
| static IR drop | 3% in all (1% a partition, 2% top) | not analysed | |
| routing, DRC, LVS | clean | gate routed with no marker and streamed to GDS; lane globally routed with no overflow, its detailed routing stopped for time; top global routing did not converge (overflow 6,114) | runs, partition_route and gla_top_route |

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
`check-floorplan-LEVEL`. The reference model regenerates the test cases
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

- Detailed routing is slow in its first passes (25,229 markers on the lane
  and 19,345 on the gate after the first). The gate's converged to none in
  seven passes; the lane's was stopped for time, and the cause of the
  markers has not been read yet. No level has routed views or a full
  `signoff` run.
- The top's global routing does not converge while the output merge sits
  east of the gate; the merge is planned south of it. The top's clock tree
  has only been tried with placed partition views, whose clock pins carry
  the unbuilt tree's load, so its hold misses into the lanes are not yet a
  real figure.
- `write_timing_model` still puts the unbuilt clock net of a placed
  partition into its view as a clock tree path; views for the top must come
  from routed partitions.
- The top's spare groups cannot be both about 2% of its cell area and
  within 30 um of every site.
- Flat timing, the scan shift simulation on routed netlists and the static
  drop wait for routed databases. RTL freeze has not been declared.
- The cell counts are about 2.5 times the plan's, at the plan's area per
  cell; the locked sizes are twice the requirements' (`locked-cells`).
