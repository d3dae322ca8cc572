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
stays SIGNOFF OPEN. `gla_top` is routed without a detailed-routing marker
and streamed with the partitions (runs, gla_top_detour), and its first full
sign-off run (runs, gla_top_signoff) passed lock, size, design, placement,
routing, grid, macros, sdc, bench, gate simulation, coverage, mutants, power
and LVS, and missed hold at its stream inputs and output queue (-65.9 ps at
FF), port skew (132.6 ps against 55.5) and clock-pin slew, slew on
`test_mode` and a scan-enable branch, static drop (3.23% against 2%), and
equivalence on lane 0's scan inputs. Its configuration now lists the
register port's crossings. The flow now repairs the slew, scan and netlist causes
and no longer hangs port registers on far clock nets; with it the top's
tree stage and global routing (run s11) end without overflow and without a
slew miss at the router's estimate. The register tree's leaves at the die's
edges, and with them the port skew, are still late, and the current flow
has not been carried to GDS.
RTL freeze has not been declared.

## Targets and measured results

Figures are from the partitions' routed ECO databases (partition flow of
`cc5948f`, RTL of `1a46975`) and the top's routed run s7 (flow of
`34a461d`), each recorded in the run named in the last column. The
partitions' timing, DRC, IR drop and power are sign-off figures from the
recorded runs in runs, partition_eco (`runs/signoff.csv`; power 66.9 mW a
lane and 44.2 mW the gate at the bench's activity); the top's are from its
first full sign-off run of run s7's threshold-swap ECO database (runs,
gla_top_signoff; 317.6 mW for the whole engine), which is not recorded in
`runs/signoff.csv` yet.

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
| core clock at SS, 0.63 V, 100 C | 900 MHz | gate +15.3 ps and lane +25.4 ps (sign-off, met); top +3.9 ps on run s7's threshold-swap ECO database (full sign-off run, met) | runs, partition_eco and gla_top_signoff |
| hold at SS and FF | clean | gate +4.4 ps and lane +3.7 ps (sign-off, met); top -65.9 ps at FF at its stream inputs and output queue (full sign-off run, open) | same |
| slew, capacitance, fanout | within limits | gate and lane clean; clock slew at most 30.0 ps (gate) and 56.1 ps (lane) at TT; top 149 slew misses at SS (`test_mode` 651 ps, a scan-enable branch), clock-pin slew 304 ps at TT, port skew 132.6 ps against 55.5 (full sign-off run) | runs, partition_eco and gla_top_signoff |
| utilization and shape | lane 52% (3:2), gate 54% (square), top 2:1 with channels of at most 12 um | lane 52.0%, 1.4964; gate 54.1%, 1.0000 (ECO databases); top 2.0000, channels 8.83 to 11.79 um | floorplan check |
| SLVT share | at most 32% a level | lane 8.7%, gate 3.7% (ECO databases), top 20.7% (previous build's global route) | floorplan check |
| spare groups | about 2% of cell area, no site over 30 um from one | lane 1.98%, gate 1.85%, each with every site covered; top 9.09% with every site covered (open) | floorplan check |
| scan | full scan, chains in one clock domain | 4 chains a partition holding every scan flop, 5 at the top; both partitions' routed chains shift without error; the top's chain 4 shifts clean, chains 0 to 3 fail on run s7's netlist (two drivers on each scan output) | floorplan check, `make scan-LEVEL` |
| static IR drop | 3% in all (1% a partition, 2% top) | gate and lane: ir check passes; top 3.23% on VDD with the partitions' power at their centre lines (full sign-off run, open) | runs, gla_gate_signoff and gla_top_signoff |
| routing, DRC, LVS | clean | both partitions routed to zero markers; DRC and LVS pass on both; the top routed to zero markers, routing, DRC and LVS pass (full sign-off run) | runs, partition_route, gla_gate_signoff and gla_top_signoff |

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

- The top's first full sign-off run (runs, gla_top_signoff) read run s7's
  database. Its port skew and output-queue hold misses come from the
  register tree's leaves at the die's edges, up to 215 ps after the median
  flop at SS. Copies of their tree paths fed from the root's delay chain
  brought them in at the tree stage but cost the column channels' routing
  (global routing failed with 886, 601 and 465 overflow in runs s9 to s9c);
  a repeater spine routed but overshot at the router's estimate (run s9d).
  The committed tree hook (run s11) only delays early leaves and keeps the
  port register step to near nets; the two port leaves stay 62 and 111 ps
  late at the fast corner (global-route estimate).
- Slew on `test_mode` and a scan-enable branch: a hook after global
  routing repairs slew with `test_mode`'s case analysis lifted; in run s11
  it left no slew miss at the global-route estimate.
- Equivalence and the rtl check differ on lane 0's scan inputs, which the
  top's own flops drove. Stitching now keeps the partitions first, as the
  RTL wires them (tried in a scratch placement); not yet routed.
- Static drop at the top is 3.23% against 2%: sign-off adds each
  partition's power at its centre line, through two M7 straps. A grid for
  this load, or a check of the drop with the partitions' current spread
  over their pins, is open.
- Stream input hold: a port path is timed from one reference register
  chosen at the registers' mean, and about 500 ps of the clock paths are
  not shared, so the 5% derates alone cost about 55 ps at the fast corner.
- The gate's rtl check fails from the chain stitching on, a fault of the
  tool (`tool:` row); the check on the floorplan database and equivalence
  of the routed netlist to the synthesized one stand in.
- The top's spare groups cannot be both about 2% of its cell area and
  within 30 um of every site.
- Flat timing ran on the final data of every level and misses the top's own
  hold and the stream-input setup; OpenSTA does not join the two SPEFs of a
  net across a partition's edge (2,029 drivers).
- RTL freeze waits for a routed top of the current flow.
- The cell counts are about 2.5 times the plan's, at the plan's area per
  cell; the locked sizes are twice the requirements' (`locked-cells`).
