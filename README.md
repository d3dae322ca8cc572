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
streamed to GDS, and their results are their routed ECO databases.
`gla_lane` passes sign-off (SIGNOFF PASS). `gla_gate` passes every check but
the rtl check, a fault of the tool (it passes on the floorplan database and
fails from the chain stitching on, where only scan wiring changes), so it
stays SIGNOFF OPEN. `gla_top` now routes no net across the gate (its scan
chains run down the west lanes and up the east ones, and nets between the
column channels go round the gate's corners) and its global route ends with
no overflow. Its detailed route ends with no marker and the finish stage
streams the whole chip's GDS with the partitions in it (runs,
gla_top_detour). On its extracted parasitics the flow's own report misses
setup by 54 ps and hold by 63 ps at the stream inputs, with 165 slew misses
on the scan enable and `test_mode`; its threshold-swap ECO then met setup
(+5.1 ps, the ECO's own estimate), and a partial sign-off run of the ECO
database (slack, clocks, electrical) reads setup +3.9 ps, hold -65.9 ps at
FF, port skew 132.6 ps and a clock-pin slew of 304 ps, all on pending rows.
Its first full sign-off run is still to come.
RTL freeze has not been declared.

## Targets and measured results

Figures are from commit `34a461d`: the partitions' routed ECO databases
(partition flow of `cc5948f`, RTL of `1a46975`) and the top's routed run s7
(runs, gla_top_detour), each recorded in the run named in the last column.
The partitions' timing, DRC, IR drop and power are sign-off figures from the
recorded runs in runs, partition_eco (`runs/signoff.csv`; power 66.9 mW a
lane and 44.2 mW the gate at the bench's activity); the top's are the flow's
own final report on its extracted parasitics, not sign-off figures.

| target | requirement | measured | where |
|---|---|---|---|
| chunk time, four heads, load included | at most 60,000 cycles | 48,855 | bench run `workload` (`FIGURE chunk_cycles`) |
| function against the model | bit for bit | all bench runs pass; both partitions' netlists pass every gate-level run (20 of 20) | `signoff run signoff/gla_top.toml --only bench`; runs, gla_gate_signoff |
| accuracy against FP64 GLA | stated tolerances | 8 of 8 cases within | `python3 -m model.check_accuracy` |
| coverage | 90% of lines and branches | 100% of lines, 99.9% of branches (top bench) | runs, top_merge |
| mutants caught | 85% of 30, 70% of 20 in control | top 26 of 30, 19 of 20; gate and lane pass | runs, bench_and_mutants and gla_gate_signoff |
| lane cells | about 23,000 | 61,559 at synthesis | runs, partition_route |
| gate cells | about 19,000 | 40,302 at synthesis | runs, partition_route |
| top logic cells | about 10,000 | 7,996 at synthesis (about 16,200 after repair, 7,005 of them repair buffers, routed) | runs, gla_top_queue and gla_top_detour |
| SRAMs | 34 | 34 (4 x 7 + 6) | RTL |
| core clock at SS, 0.63 V, 100 C | 900 MHz | gate +15.3 ps and lane +25.4 ps (sign-off, met); top +3.9 ps on its threshold-swap ECO database (partial sign-off run, met) | runs, partition_eco and gla_top_detour |
| hold at SS and FF | clean | gate +4.4 ps and lane +3.7 ps (sign-off, met); top -65.9 ps at FF at its stream inputs (partial sign-off run, open) | same |
| slew, capacitance, fanout | within limits | gate and lane clean; clock slew at most 30.0 ps (gate) and 56.1 ps (lane) at TT; top 165 slew misses (scan enable, `test_mode`), no capacitance or fanout miss (flow's own) | runs, partition_eco and gla_top_detour |
| utilization and shape | lane 52% (3:2), gate 54% (square), top 2:1 with channels of at most 12 um | lane 52.0%, 1.4964; gate 54.1%, 1.0000 (ECO databases); top 2.0000, channels 8.83 to 11.79 um | floorplan check |
| SLVT share | at most 32% a level | lane 8.7%, gate 3.7% (ECO databases), top 20.7% (previous build's global route) | floorplan check |
| spare groups | about 2% of cell area, no site over 30 um from one | lane 1.98%, gate 1.85%, each with every site covered; top 9.09% with every site covered (open) | floorplan check |
| scan | full scan, chains in one clock domain | 4 chains a partition holding every scan flop, 5 at the top; both partitions' routed chains shift without error | floorplan check, `make scan-LEVEL` |
| static IR drop | 3% in all (1% a partition, 2% top) | gate and lane: ir check passes; top 0.78% on VDD in the flow's own report | runs, gla_gate_signoff and gla_top_detour |
| routing, DRC, LVS | clean | both partitions routed to zero markers; DRC and LVS pass on both; the top routed to zero markers (router's own check; sign-off DRC and LVS not run) | runs, partition_route, gla_gate_signoff and gla_top_detour |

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

- The top is routed and streamed, but its sign-off run has not been made.
  On the flow's own final report it misses
  setup by 54.0 ps and hold by 63.2 ps at the stream inputs: an input path
  must stay under about 240 ps at SS and above about 80 ps at FF, and the
  hold buffers put on it take it to 290 ps at SS. The tree hook's port
  register step hangs `pin_valid` and `in_ready` on a far leaf through an
  unbuffered wire (272 ps slew at the clock pin) and leaves `out_valid` and
  `out_last` 135 ps off the registers' mean (runs, gla_top_detour).
- The top has 165 slew misses on the scan enable's branches and
  `test_mode` that the repair after global routing left.
- The top's sign-off run is the next step (its ECO database exists in the
  build folder); the partitions' routed ECO stages and views are now file
  targets, so that `make eco-gla_top` no longer runs them again (runs,
  gla_top_detour).
- The gate's rtl check fails from the chain stitching on, a fault of the
  tool (`tool:` row); the check on the floorplan database and equivalence
  of the routed netlist to the synthesized one stand in.
- The top's spare groups cannot be both about 2% of its cell area and
  within 30 um of every site.
- Flat timing, the top's sign-off run and RTL freeze wait for the top's
  ECO database.
- The cell counts are about 2.5 times the plan's, at the plan's area per
  cell; the locked sizes are twice the requirements' (`locked-cells`).
