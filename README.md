# Hickory-GLA

Hickory-GLA is the gated linear-attention engine of one compute tile of an
AI inference accelerator. It takes the query, key, value and gate-logit
projections of four heads (head dimension 64) as an MXFP8 stream, keeps each
head's 64x64 FP32 state, and returns the attention output as a BF16 stream,
in 64-token chunks. It is built from RTL to GDS on ASAP7 at 900 MHz as three
levels: `gla_lane` (placed four times, seven SRAMs each), `gla_gate` (six
SRAMs) and `gla_top`.

![gla_top routed](runs/gla_top_base_route.png)

*`gla_top` routed, the threshold-swap ECO database of its base run (668 x 334
um, a 2:1 outline): the four lanes in the quadrants and the gate in the
centre column (grey), the top's own cells (blue; fill, decap and tap cells
left out) in the column channels beside the gate and the input stage in the
west middle channel, and the spare groups in red (runs, gla_top_base).*

**Status: not signed off.** The RTL, testbench, reference model, constraints
and flow are complete at full size. Both partitions have been routed clean
and streamed to GDS, and were built again from the committed files twice
with the same figures (runs, rebuild and status_events): `gla_lane` passes
sign-off (SIGNOFF PASS) and `gla_gate` every check but the rtl check, a
fault of the tool (SIGNOFF OPEN). Commit `bb8deb4` changed the top's RTL
(STATUS and CHUNK_COUNT take the stream's transfers at the edges that
define them), so the top must be laid out and signed off again; its build
from the committed files reached detailed routing's end in run s14
(placement -11.5 ps; hold -164.2 ps after the tree at a late register tree
leaf of the two west-edge port registers in_ready and pin_valid; 2
markers against the gate's abstract; runs, status_events) and has not
gone further. The top's last full chain, on the RTL before that change,
was signed off as far as it went in run s12 (runs, gla_top_eco_clock):
every check that ended passed except slack (setup -33.7 ps at SS on 58
stream input registers, hold -3.2 ps at FF on 22), clocks (port skew 63.4
ps against 55.5 on two spare flops that end scan chains) and electrical (9
pins of one net up to 3.7 ps over the slew limit at FF); DRC and LVS did
not end. Commits `901123b` and `a9bbaeb` change the routing ECO and the
set of port registers for those three misses and have run only on the
partitions. `make handoff` now writes every level's views, the top's
abstract and Liberty included, and SDC resolved on the final layout
(commit `7b39bdf`); its top rules have not run, since the top has no final
database yet. RTL freeze is declared at the RTL of commit `34a461d` (below).

## Targets and measured results

Figures are from the partitions' routing ECO databases as built again from
a clean build folder in run s13 (partition flow of `cc5948f` with the
routing ECO of `a9bbaeb`, RTL of `1a46975`), recorded in runs, rebuild
(`runs/signoff.csv`; power 66.2 mW a lane and 44.2 mW the gate at the
bench's activity), and for the top from sign-off run s12 on its routing ECO
database (chain of commit `98b7215`, RTL of `34a461d`; runs,
gla_top_eco_clock), which ended every check but DRC and LVS. The top's DRC
and its figures in `runs/signoff.csv` are from the full sign-off run of its
base run's threshold-swap ECO database (runs, gla_top_base).

| target | requirement | measured | where |
|---|---|---|---|
| chunk time, four heads, load included | at most 60,000 cycles | 48,855 | bench run `workload` (`FIGURE chunk_cycles`) |
| function against the model | bit for bit | all bench runs pass; the top's routing ECO netlist passes every gate-level run (24 of 24), as do both partitions' (20 of 20) | `signoff run signoff/gla_top.toml --only bench`; runs, gla_top_eco_clock and gla_gate_signoff |
| accuracy against FP64 GLA | stated tolerances | 8 of 8 cases within | `python3 -m model.check_accuracy` |
| coverage | 90% of lines and branches | 100% of lines, 99.9% of branches (top bench) | runs, top_merge |
| mutants caught | 85% of 30, 70% of 20 in control | top 27 of 30 (one more drawn mutant equivalent), 19 of 20 in control in sign-off run s12; gate and lane pass | runs, bench_and_mutants, gla_top_eco_clock and gla_gate_signoff |
| lane cells | about 23,000 | 61,559 at synthesis | runs, partition_route |
| gate cells | about 19,000 | 40,302 at synthesis | runs, partition_route |
| top logic cells | about 10,000 | 7,996 at synthesis; 16,669 in the routing ECO database of run s12 (floorplan check), most of the difference repair and hold buffers | runs, gla_top_queue and gla_top_eco_clock |
| SRAMs | 34 | 34 (4 x 7 + 6) | RTL |
| core clock at SS, 0.63 V, 100 C | 900 MHz | gate +15.3 ps and lane +25.9 ps (sign-off, met); top -33.7 ps, 58 endpoints, all stream input registers (open) | runs, rebuild and gla_top_eco_clock |
| hold at SS and FF | clean | gate +3.7 ps and lane +3.8 ps (sign-off, met); top -3.2 ps at FF (22 endpoints, all stream input registers, open) | same |
| slew, capacitance, fanout | within limits | gate and lane clean; clock slew at most 30.0 ps (gate) and 56.1 ps (lane) at TT; top: clock-pin slew passes, port skew 63.4 ps against 55.5 (2 of 547 port registers, spare flops ending scan chains), slew 323.7 ps against 320 at FF on 9 pins of one net (open) | runs, rebuild and gla_top_eco_clock |
| utilization and shape | lane 52% (3:2), gate 54% (square), top 2:1 with channels of at most 12 um | lane 52.0%, 1.4964; gate 54.1%, 1.0000 (ECO databases); top 2.0000, channels 8.83 to 11.79 um | floorplan check |
| SLVT share | at most 32% a level | lane 8.7%, gate 3.7% (ECO databases), top 10.8% (routing ECO database of run s12) | floorplan check |
| spare groups | about 2% of cell area, no site over 30 um from one | lane 1.98%, gate 1.85%, each with every site covered; top 103 groups, 5.73% of its cell area, with every site covered (open) | floorplan check |
| scan | full scan, chains in one clock domain | 4 chains a partition holding every scan flop, 5 at the top; every routed level's chains shift without error (the top's five on its routing ECO netlist through the partitions' netlists, 14,836 shift cycles) | floorplan check, `make scan-LEVEL` |
| static IR drop | 3% in all (1% a partition, 2% top) | gate and lane: ir check passes; top 1.36% on VDD and 1.06% on VSS with the partitions' power at their centre lines (full sign-off run, met) | runs, gla_gate_signoff, gla_top_grid and gla_top_base |
| routing, DRC, LVS | clean | every level routed to zero markers; routing, DRC (the top's on 456 of its 2,278 windows) and LVS pass at every level on the databases of their recorded runs (the top's on its base run's threshold-swap ECO database); on the top's routing ECO database of run s12 routing passes, and DRC and LVS did not end | runs, partition_route, gla_gate_signoff, gla_top_base and gla_top_eco_clock |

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

## RTL freeze

RTL freeze is declared at the RTL of commit `34a461d`. One change has
been made since, for a failing test: the input stage and register file
give STATUS and CHUNK_COUNT the stream's transfers at the edges that
define them, so that a read never shows a chunk between SYNCING and BUSY
(bench runs `core_reset`, `review`, `slow_decay`, `rounding` and
`extremes`). The layout figures below predate that change. Coverage is 100% of lines and 99.9% of branches on the top
bench, and the top's full sign-off run on the current flow passed bench,
coverage, mutants, gate simulation, equivalence and the rtl check (runs,
gla_top_base). Its open items are in the clock tree, the ECO stage and
the routing of the top, not in logic depth. From here an RTL change needs a
reason from a report, a review or a failing test, named in its commit.

## Open items

Every open miss with its figure is in `signoff/pending`.

- Setup (-33.7 ps at SS, 58 endpoints) and hold (-3.2 ps at FF, 22) at the
  top's stream input registers, after sign-off run s12. A port path takes
  no common-path credit, so the 5% derates cost it 10% of the whole clock
  latency; the clock ECO's cut of the balancing delay (7 stages in every
  branch, latency -184 ps at SS and -108 ps at FF) took these registers to
  -0.5 ps of setup and -4.4 ps of hold before the routing ECO, whose hold
  cells then cost more setup than its estimates read (runs,
  gla_top_eco_clock). Commit `901123b` answers with a finer ladder of
  hold cells (SLVT first), calibrated setup reads in the setup step, and a
  second read of every delay cell's endpoint after the last edit; not yet
  run.
- Port skew 63.4 ps against 55.5 on two spare flops that end scan chains;
  the flow's port register set now counts the scan ports (`901123b`, not
  yet run). Nine pins of one net 0.3 to 3.7 ps over the slew limit at FF
  after the routing ECO rerouted the net; the routing ECO now gives such a
  net a larger driver first (`901123b`, not yet run).
- DRC and LVS of the top's routing ECO database did not end (machine shut
  down during run s12).
- The top is to be laid out again with the RTL of `bb8deb4` (run s14
  reached the end of detailed routing). Its tree leaves the leaf of the west-edge port
  registers in_ready and pin_valid about 400 ps after the median flop at
  FF, at the end of a repair-buffered net that runs round the north-west
  lane, and the tree step only delays early leaves (runs,
  status_events). Detailed routing ended with markers against the gate's
  abstract in runs s13 (3) and s14 (2), each an M6 wire reaching 0.059 um
  into the gate at its west edge (and in s13 one M3 spacing on its east
  edge); the cause has not been read.
- The hand-off rules for the top (`views-gla_top`, `sdc-gla_top`, the M9
  opening of its abstract) have not run.
- The gate's rtl check fails from the chain stitching on, a fault of the
  tool (`tool:` row, tried again with signoff 1.6d); the check on the
  floorplan database and equivalence of the routed netlist to the
  synthesized one stand in.
- The top's spare groups cannot be both about 2% of its cell area and
  within 30 um of every site.
- Flat timing, with each net across a partition's edge stitched into one
  network, misses setup by 85.4 ps at SS (556 endpoints at the stream
  inputs, the output and feed stages and four lane scan inputs) and the
  top's own hold (runs, flat_timing, on the base run's top); it has not
  been run on a routing ECO database of the top.
- The bench's twelve runs take 43 s together on an idle host, against
  under 40 s (runs, bench_time).
- The cell counts are about 2.5 times the plan's, at the plan's area per
  cell; the locked sizes are twice the requirements' (`locked-cells`).
- Revision B0 is not built: there is no ECO patch of its two changes, no
  Makefile target that applies it to a copy of the A0 database, no sign-off
  configuration with a `[frozen]` table, and no XOR of the A0 and B0 GDS
  below M1 (`revision-b0`).
