# Hickory-GLA

Hickory-GLA is the gated linear-attention engine of one compute tile of an
AI inference accelerator. It takes the query, key, value and gate-logit
projections of four heads (head dimension 64) as an MXFP8 stream, keeps each
head's 64x64 FP32 state, and returns the attention output as a BF16 stream,
in 64-token chunks. It is built from RTL to GDS on ASAP7 at 900 MHz as three
levels: `gla_lane` (placed four times, seven SRAMs each), `gla_gate` (six
SRAMs) and `gla_top`.

![gla_lane after global placement](runs/gla_lane_place_gp.png)

*`gla_lane` after global placement (225 x 150 um): the seven SRAMs along the
south edge with a pin channel each, the logic above them and in the east
column by the operand pins, spare groups in red. From the CI flow run of
commit 359f7fa (`make ci-place`). The gate's detailed placement is in
`runs/gla_gate_place.png`; the top has not been placed yet.*

**Status: not signed off.** The RTL, testbench, reference model and
constraints are complete at full size, the lane is placed through global
placement and the gate through detailed placement. The lane's legal
placement, the top, clock trees, routing, GDS and sign-off are open. RTL
freeze has not been declared.

## Targets and measured results

Figures are from commit `1687814` (bench, mutants, gate estimate) and the CI run of commit `6e7d22b` (lane placement and floorplan check), each from the run or record named.

| target | requirement | measured | where |
|---|---|---|---|
| chunk time, four heads, load included | at most 60,000 cycles | 48,852 | bench run `workload` (`FIGURE chunk_cycles`) |
| function against the model | bit for bit | all ten bench runs pass | `signoff run signoff/gla_top.toml --only bench` |
| accuracy against FP64 GLA | stated tolerances | 8 of 8 cases within | `python3 -m model.check_accuracy` |
| lane cells | about 23,000 | 54,131 | runs, Synthesis |
| gate cells | about 19,000 | 40,631 | runs, gate_pipelining |
| top logic cells | about 10,000 | 3,737 (trial synthesis, partitions as black boxes) | runs, Synthesis |
| SRAMs | 34 | 34 (4 x 7 + 6) | RTL |
| core clock at SS, 0.63 V, 100 C | 900 MHz | gate +65 ps at a global-placement estimate (-261.9 ps at its placement before pipelining); lane and top not timed | runs, gate_pipelining |
| utilization | lane 52%, gate 54%, top 2:1 with channels of at most 12 um | lane 52.0%, aspect 1.4963; gate 54.0%; top not placed | floorplan check |
| SLVT share | at most 32% a level | lane 7.5%, gate 7.5% | floorplan check |
| static IR drop | 3% in all (1% a partition, 2% top) | not analysed | |
| mutants caught | 85% of 30, 70% of 20 in control | 25 of 30 (83%), control draw passed | runs, bench_and_mutants |
| hold at FF, scan shift, routing, DRC, LVS | clean | not run | |

The planned cell counts were off by a factor of about 2.4 at the plan's
area per cell; as the plan asks, the outlines follow the synthesized size
and the function is kept (runs, Synthesis).

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what
it needs. It runs:

- `signoff lock`, and `signoff run` with `--only lock,design,bench,mutants`
  on the top and `--only lock,design` on the partitions;
- the four-state simulation (`make xcheck`) and its failing self-test;
- the lane's flow through global placement and the floorplan check;
- `signoff run --early` on every level.

Other targets: `make synth-LEVEL`, `place-LEVEL`, `check-floorplan-LEVEL`,
`views-PARTITION`, `ir-PARTITION`. The reference model regenerates the test
cases with `python3 -m model.make_cases` and checks them with
`python3 -m model.selftest` and `python3 -m model.check_accuracy`.

Tools: the machine's `signoff` command (the project's sign-off, required),
OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog, Python 3 with NumPy and
mpmath.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | RTL by level (`lane`, `gate`, `top`) and the common wrappers |
| `sim/` | behavioural model of the kit's `fakeram_256x128` |
| `tb/` | top-level testbench, scan shift and four-state benches |
| `model/` | bit-accurate reference model, FP64 reference, case generator |
| `tests/cases/` | generated test cases |
| `constraints/` | SDC by level and mode |
| `flow/`, `scripts/` | ORFS configuration and hooks, floorplan check, scan insertion and stitching |
| `designs/`, `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, design review, floorplan, budgets, integration notes, model |
| `runs/` | table of runs and their records |

## Open items

- The lane misses 1.111 ns at the slow corner in its state pass, dot-product
  array and accumulator paths (an early estimate put the state pass 0.55 to
  0.85 ns short). The 10-cycle state-row bound leaves the pass about five
  cycles with one multiplier, so a second FP32 multiplier on alternate
  values is planned. The gate has been pipelined to +65 ps at its estimate.
- The lane's placement, the top level, scan stitching in the flow, clock
  trees, routing, GDS, the power and IR analysis, and every sign-off check
  after `bench` are not run.
- Mutants: 25 of 30 caught; the five survivors, listed in signoff/pending,
  need directed tests.
- The bench's ten runs take 40 to 53 s together, over the 40 s that
  signoff asks for.
- The design review's row 23 asks for a lane assertion on operand writes,
  which is not written yet.
