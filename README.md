# Hickory-GLA

Hickory-GLA is the gated linear-attention engine of one compute tile of an
AI inference accelerator. It takes the query, key, value and gate-logit
projections of four heads (head dimension 64) as an MXFP8 stream, keeps each
head's 64x64 FP32 state, and returns the attention output as a BF16 stream,
in 64-token chunks. It is built from RTL to GDS on ASAP7 at 900 MHz as three
levels: `gla_lane` (placed four times, seven SRAMs each), `gla_gate` (six
SRAMs) and `gla_top`.

![gla_top routed](runs/gla_top_s18_eco_route.png)

*`gla_top` routed, the routing ECO database of run s18 with its partition pin buffers (RTL of `bb8deb4`;
668 x 334 um, a 2:1 outline): the four lanes in the quadrants and the gate
in the centre column (grey), the top's own cells (blue; fill, decap and tap
cells left out) in the column channels beside the gate and the input stage
in the west middle channel, the spare groups in red, and the buffers at the
partitions' pins in green (runs, top_timing_mend).*

**Status: not signed off.** The RTL, testbench, reference model, constraints
and flow are complete at full size. Both partitions are routed clean and
streamed to GDS and were built again from the committed files with the same
figures (runs, rebuild and status_events); with signoff 1.6d in run s15
`gla_lane` passes sign-off (SIGNOFF PASS) and `gla_gate` every check but the
rtl check, a fault of the tool (SIGNOFF OPEN; tried again in runs s17 and
s18, the same). The top, with the RTL of commit `bb8deb4` (STATUS and CHUNK_COUNT
take the stream's transfers at the edges that define them), was built from
the committed files through the threshold swaps, the clock ECO, the routing
ECO and its window trim (run s17, flow of commit `5f21eb6`), and then given
buffers at the partitions' pins whose slew the partitions' views do not
judge, routed to 0 markers and trimmed again (run s18, flow of commit
`4709764`). Its whole sign-off run s18 with `--record` (runs,
top_timing_mend) passed bench, coverage, mutants, gate simulation,
equivalence, the rtl check, routing, IR drop, slew, capacitance, port skew
and the clock and SDC checks, and left open setup -3.2 ps at SS (36
endpoints) and hold -2.2 ps at FF (1 endpoint), all stream input registers;
each is better than run s12's (runs, top_timing_mend). The run passed DRC
(3,253 s) and LVS and ended `SIGNOFF OPEN`, its figures in `runs/signoff.csv`.
Flat timing now passes slew and capacitance at every pin and misses setup by
71.4 ps (run s12: 85.4). Commit `579a583` mends two faults that run s18
showed (the trim's choice of endpoints, the repeater's site); it has been
probed, not yet built or signed off.
`make handoff` writes every level's GDS, netlist, SPEF, abstract, Liberty
at three corners and SDC of each mode and corner resolved on the final
layout, the top's included (run s18: 39 files, `handoff-check` passes; the
six resolved SDC's port references equal sign-off's). RTL
freeze is declared at the RTL of commit `34a461d` (below).

## Targets and measured results

Figures are from the partitions' routing ECO databases as built again from
a clean build folder in run s13 (partition flow of `cc5948f` with the
routing ECO of `a9bbaeb`, RTL of `1a46975`), recorded in runs, rebuild
(`runs/signoff.csv`; power 66.2 mW a lane and 44.2 mW the gate at the
bench's activity; the same figures again in run s15), and for the top from
the whole sign-off run s18 with `--record` on its routing ECO database
with the partition pin buffers (RTL of `bb8deb4`, flow of commit `4709764`;
runs, top_timing_mend), whose rows are in `runs/signoff.csv`.

| target | requirement | measured | where |
|---|---|---|---|
| chunk time, four heads, load included | at most 60,000 cycles | 48,855 | bench run `workload` (`FIGURE chunk_cycles`) |
| function against the model | bit for bit | all bench runs pass; the top's routing ECO netlist passes every gate-level run (24 of 24, run s18), as do both partitions' (20 of 20) | `signoff run signoff/gla_top.toml --only bench`; runs, top_timing_mend and gla_gate_signoff |
| accuracy against FP64 GLA | stated tolerances | 8 of 8 cases within | `python3 -m model.check_accuracy` |
| coverage | 90% of lines and branches | 100% of lines, 99.9% of branches (top bench) | runs, top_merge |
| mutants caught | 85% of 30, 70% of 20 in control | top 27 of 30 (one more drawn mutant equivalent), 19 of 20 in control in sign-off runs s15, s17 and s18; gate and lane pass | runs, bench_and_mutants, status_events, top_timing_mend and gla_gate_signoff |
| lane cells | about 23,000 | 61,559 at synthesis | runs, partition_route |
| gate cells | about 19,000 | 40,302 at synthesis | runs, partition_route |
| top logic cells | about 10,000 | 7,895 at synthesis (RTL of `bb8deb4`); 15,551 in the routing ECO database of run s18 (floorplan check), most of the difference repair and hold buffers | runs, gla_top_queue and top_timing_mend |
| SRAMs | 34 | 34 (4 x 7 + 6) | RTL |
| core clock at SS, 0.63 V, 100 C | 900 MHz | gate +15.3 ps and lane +25.9 ps (sign-off, met); top -3.2 ps at SS, 36 endpoints, stream input registers (open; run s12 -33.7 ps) | runs, rebuild and top_timing_mend |
| hold at SS and FF | clean | gate +3.7 ps and lane +3.8 ps (sign-off, met); top -2.2 ps at FF (1 endpoint, a stream input register, open; run s12 -3.2 ps) | same |
| slew, capacitance, fanout | within limits | gate and lane clean; clock slew at most 30.0 ps (gate) and 56.1 ps (lane) at TT; top: slew, capacitance, fanout, clock-pin slew and port skew pass (547 port registers, sign-off run s18); flat timing: no pin over its Liberty slew or capacitance limit, partitions' pins included (run s18) | runs, rebuild and top_timing_mend |
| utilization and shape | lane 52% (3:2), gate 54% (square), top 2:1 with channels of at most 12 um | lane 52.0%, 1.4964; gate 54.1%, 1.0000 (ECO databases); top 2.0000, channels 8.75 to 11.80 um (run s18) | floorplan check |
| SLVT share | at most 32% a level | lane 8.7%, gate 3.7% (ECO databases), top 11.9% (routing ECO database of run s18) | floorplan check |
| spare groups | about 2% of cell area, no site over 30 um from one | lane 1.98%, gate 1.85%, each with every site covered; top 103 groups, 6.21% of its cell area (run s18), with every site covered (open) | floorplan check |
| scan | full scan, chains in one clock domain | 4 chains a partition holding every scan flop, 5 at the top; every routed level's chains shift without error (the top's five on its routing ECO netlist of run s18 through the partitions' netlists, 14,836 shift cycles) | floorplan check, `make scan-LEVEL` |
| static IR drop | 3% in all (1% a partition, 2% top) | gate and lane: ir check passes; top 1.34% on VDD and 1.05% on VSS with the partitions' power at their centre lines (sign-off run s18, met) | runs, gla_gate_signoff, gla_top_grid and top_timing_mend |
| routing, DRC, LVS | clean | every level routed to zero markers; routing, DRC and LVS pass on both partitions' results (run s15); the top's routing ECO database of run s18: passes routing, LVS and DRC (sign-off run s18) | runs, partition_route, rebuild, gla_top_base and top_timing_mend |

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
takes hours. `make handoff` collects every level's GDS, netlist, SPEF,
abstract, Liberty at three corners and SDC of each mode and corner, with
its port budgets resolved on the final layout, in `build/handoff`, and
fails on a missing or unresolved file (`make handoff-selftest` shows it
refusing broken copies). Stage targets: `synth-`, `floorplan-`, `place-`,
`cts-`, `route-`, `final-LEVEL`, `views-LEVEL`, `sdc-LEVEL`,
`check-floorplan-LEVEL`, `eco-LEVEL`, which swaps threshold flavours on a
routed level's final database into the flow variant `eco`, and
`eco-route-LEVEL`, whose routing ECO (flow variant `eco_route`) gives the
level's result. At the top the clock ECO comes between them
(`eco-clock-gla_top`), and the routing ECO ends with a trim of the port
paths' setup and hold windows by threshold swaps on its routed result
(`flow/eco_trim.tcl`), buffers at the partitions' pins whose slew is over
200 ps, with their nets routed (`flow/eco_repeat.tcl`), and the trim once
more. The reference model regenerates the test cases with `python3 -m model.make_cases` and checks them with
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

## RTL freeze

RTL freeze is declared at the RTL of commit `34a461d`. One change has
been made since, for a failing test: the input stage and register file
give STATUS and CHUNK_COUNT the stream's transfers at the edges that
define them, so that a read never shows a chunk between SYNCING and BUSY
(bench runs `core_reset`, `review`, `slow_decay`, `rounding` and
`extremes`); the top's layout and sign-off of run s18 are of that RTL.
Coverage is 100% of lines and 99.9% of branches on the top bench, and the
top's sign-off run s18 passed bench, coverage, gate simulation,
equivalence and the rtl check (runs, top_timing_mend). Its open items are in
the clock tree and the ECO stages of the top, not in logic depth. From here an RTL change needs a
reason from a report, a review or a failing test, named in its commit.

## Open items

Every open miss with its figure is in `signoff/pending`.

- Setup (-3.2 ps at SS, 36 endpoints) and hold (-2.2 ps at FF, one
  endpoint, in_valid to u_input.pin_valid) at the top's stream input
  registers, in sign-off run s18. A port path takes no common-path credit,
  so the 5% derates leave these registers a window of about 20 ps between
  setup at SS and hold at FF. The routing ECO places their delay cells with
  estimated wires, and its window trim (`flow/eco_trim.tcl`) then sets them
  by threshold swaps on the routed database. In run s18 the trim chose its
  endpoints by its own session's slack, 4.25 ps off sign-off's for port
  paths, and left the 36 setup misses unvisited; commit `579a583` mends
  that (on a probe copy of the same database, sign-off's slack check alone
  passed setup at +0.031 ps), not yet
  built or signed off. Hold at pin_valid needs a delay cell, another
  routing ECO (runs, top_timing_mend). Run s12 missed setup by 33.7 ps and
  hold by 3.2 ps on the same registers.
- The clock tree step leaves a late leaf at the die's edge on a
  repair-buffered net (in_ready and pin_valid, 190.5 ps late at SS in run
  s14), and hold repair then buffers its input paths (878 buffers at global
  route); the clock ECO feeds such leaves anew after routing, which it did
  in run s15 (runs, status_events), but the tree step itself only delays
  early leaves.
- Detailed routing of the base run can end with markers against a
  partition's abstract at its west or east edge (runs s13 and s14: M7 on
  the gate's edge track with vias into its M6 obstruction); the clock ECO
  obstructs those tracks and routes the nets again (commit `876720e`, 0
  markers in run s15); the base run's own routing has no such guard.
- The gate's rtl check fails from the chain stitching on, a fault of the
  tool (`tool:` row, tried again with signoff 1.6d in runs s13, s15, s17 and s18); the check on the
  floorplan database and equivalence of the routed netlist to the
  synthesized one stand in.
- The top's spare groups cannot be both about 2% of its cell area and
  within 30 um of every site.
- Flat timing, with each net across a partition's edge stitched into one
  network, on the sign-off data of run s18 misses setup by 71.4 ps at SS
  in func mode (344 endpoints; run s12 85.4, run s17 86.2): the worst is
  scan_in[1] into lane 0, whose repeater went 87 um from its driver instead
  of halfway (its site is mended in commit `579a583`, not yet built), then
  lane 0's g_key_scale[11].scale[2] (-45.2 ps) and the stream input
  registers (down to -40.1 ps); hold passes at FF in both modes (+0.2 ps),
  and no pin is over its slew or capacitance limit (runs, top_timing_mend).
  Sign-off at the top reads the partitions through timing views that hold
  no slew limit at their pins, so only flat timing judges those pins.
- The bench's twelve runs take 43 s together on an idle host, against
  under 40 s (runs, bench_time); with the STATUS sweeps they took 49 s on
  a loaded host, not yet measured idle.
- The cell counts are about 2.5 times the plan's, at the plan's area per
  cell; the locked sizes are twice the requirements' (`locked-cells`).
- Revision B0 is not built: there is no ECO patch of its two changes, no
  Makefile target that applies it to a copy of the A0 database, no sign-off
  configuration with a `[frozen]` table, and no XOR of the A0 and B0 GDS
  below M1 (`revision-b0`).
