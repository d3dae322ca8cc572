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
and flow are complete at full size. Both partitions are routed clean and
streamed to GDS, and their results are their routed ECO databases.
`gla_lane` passes sign-off (SIGNOFF PASS). `gla_gate` passes every check but
the rtl check, a fault of the tool (it passes on the floorplan database and
fails from the chain stitching on, where only scan wiring changes), so it
stays SIGNOFF OPEN. `gla_top` of the current flow (commit `f8a98bb`) is routed without a
detailed-routing marker, streamed with the partitions and put through the
threshold-swap ECO, and its full sign-off run is recorded in
`runs/signoff.csv` (runs, gla_top_base). That run passed every check of
function, structure, equivalence, crossings, power, static drop (1.36%
against 2%, after the new grid of runs, gla_top_grid), routing and layout
that it made, DRC and LVS included. The top's result is now its routing
ECO database (runs, gla_top_eco_route), on which the timing checks were run
again: slew is clean, the output queue's hold and the setup miss on the
gate's `feed_ready` are gone, and every setup and hold miss left (-32.3 ps
at SS, -12.9 ps at FF) but one is at the stream input registers, whose
gated clock branch swings from 96 ps early at SS to 92 ps late at FF
against the budgets' reference; port skew (136.6 ps against 55.5) and
clock-pin slew (97.9 ps against 60) stay open. Routing and LVS pass on
the routing ECO database; DRC and static drop have not yet been run on it. The scan
chains of the routed top shift clean. The committed flow now puts a clock
ECO stage between the threshold swaps and the routing ECO (runs,
gla_top_eco_clock); that chain has not yet been run to the end, so the
top's figures here are from the routing ECO database built by the flow of
commit `7c9e959`, and `make` now builds the top differently from them.
RTL freeze is declared at the RTL of commit `34a461d` (below).

## Targets and measured results

Figures are from the partitions' routed ECO databases (partition flow of
`cc5948f`, RTL of `1a46975`) and the top's routing ECO database (flow of
`f8a98bb` with the routing ECO of this commit, RTL of `34a461d`), each recorded in the run named in the last column.
The partitions' timing, DRC, IR drop and power are sign-off figures from
the recorded runs in runs, partition_eco (`runs/signoff.csv`; power 66.9 mW
a lane and 44.2 mW the gate at the bench's activity). The top's timing,
electrical and power figures are from the timing checks of sign-off on its
routing ECO database (runs, gla_top_eco_route); its routing and LVS also from a layout run on that database (runs,
gla_top_eco_route), and its DRC and static drop from the full sign-off run of the base run's threshold-swap
ECO database (runs, gla_top_base, recorded in `runs/signoff.csv`).

| target | requirement | measured | where |
|---|---|---|---|
| chunk time, four heads, load included | at most 60,000 cycles | 48,855 | bench run `workload` (`FIGURE chunk_cycles`) |
| function against the model | bit for bit | all bench runs pass; the top's routing ECO netlist passes every gate-level run (24 of 24), as do both partitions' (20 of 20) | `signoff run signoff/gla_top.toml --only bench`; runs, gla_top_eco_route and gla_gate_signoff |
| accuracy against FP64 GLA | stated tolerances | 8 of 8 cases within | `python3 -m model.check_accuracy` |
| coverage | 90% of lines and branches | 100% of lines, 99.9% of branches (top bench) | runs, top_merge |
| mutants caught | 85% of 30, 70% of 20 in control | top 27 of 30 (one more drawn mutant equivalent), 19 of 20 in the top's last sign-off run; gate and lane pass | runs, bench_and_mutants, gla_top_base and gla_gate_signoff |
| lane cells | about 23,000 | 61,559 at synthesis | runs, partition_route |
| gate cells | about 19,000 | 40,302 at synthesis | runs, partition_route |
| top logic cells | about 10,000 | 7,996 at synthesis; 17,342 in the routing ECO database (floorplan check), most of the difference repair and hold buffers | runs, gla_top_queue and gla_top_eco_route |
| SRAMs | 34 | 34 (4 x 7 + 6) | RTL |
| core clock at SS, 0.63 V, 100 C | 900 MHz | gate +15.3 ps and lane +25.4 ps (sign-off, met); top -32.3 ps, 157 endpoints, all at the stream input registers (open) | runs, partition_eco and gla_top_eco_route |
| hold at SS and FF | clean | gate +4.4 ps and lane +3.7 ps (sign-off, met); top +9.2 ps at SS and -12.9 ps at FF (210 endpoints, all but one at the stream input registers, open) | same |
| slew, capacitance, fanout | within limits | gate and lane clean; clock slew at most 30.0 ps (gate) and 56.1 ps (lane) at TT; top slew and capacitance clean, clock-pin slew 97.9 ps at TT (5 pins), port skew 136.6 ps against 55.5 (24 of 547 port registers, the edge leaves) (open) | runs, partition_eco and gla_top_eco_route |
| utilization and shape | lane 52% (3:2), gate 54% (square), top 2:1 with channels of at most 12 um | lane 52.0%, 1.4964; gate 54.1%, 1.0000 (ECO databases); top 2.0000, channels 8.83 to 11.79 um | floorplan check |
| SLVT share | at most 32% a level | lane 8.7%, gate 3.7% (ECO databases), top 10.4% (routing ECO database) | floorplan check |
| spare groups | about 2% of cell area, no site over 30 um from one | lane 1.98%, gate 1.85%, each with every site covered; top 103 groups, 5.55% of its cell area, with every site covered (open) | floorplan check |
| scan | full scan, chains in one clock domain | 4 chains a partition holding every scan flop, 5 at the top; every routed level's chains shift without error (the top's five on its routing ECO netlist through the partitions' netlists, 14,836 shift cycles) | floorplan check, `make scan-LEVEL` |
| static IR drop | 3% in all (1% a partition, 2% top) | gate and lane: ir check passes; top 1.36% on VDD and 1.06% on VSS with the partitions' power at their centre lines (full sign-off run, met) | runs, gla_gate_signoff, gla_top_grid and gla_top_base |
| routing, DRC, LVS | clean | every level routed to zero markers; routing, DRC (the top's on 456 of its 2,278 windows) and LVS pass at every level (the top's DRC on the base run's threshold-swap ECO database; routing and LVS also pass on its routing ECO database, DRC not yet run on it) | runs, partition_route, gla_gate_signoff and gla_top_base |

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

## RTL freeze

RTL freeze is declared at the RTL of commit `34a461d` (no RTL file has
changed since). Coverage is 100% of lines and 99.9% of branches on the top
bench, and the top's full sign-off run on the current flow passed bench,
coverage, mutants, gate simulation, equivalence and the rtl check (runs,
gla_top_base). Its open items are in the clock tree, the ECO stage and
the routing of the top, not in logic depth. From here an RTL change needs a
reason from a report, a review or a failing test, named in its commit.

## Open items

Every open miss with its figure is in `signoff/pending`.

- Setup (-32.3 ps at SS) and hold (-12.9 ps at FF) at the stream input
  registers, port skew (136.6 ps against 55.5) and clock-pin slew (97.9 ps
  at TT) at the top. The stream registers' nominal arrivals are within 21
  ps of the mean, but a port path takes no common-path credit, so the 5%
  derates cost it 10% of the whole clock latency: 122.7 ps at SS and 80.4
  ps at FF on the second clock ECO result, which leaves a setup-to-hold
  window that cell delay (2.47 times slower at SS than at FF) just misses
  (the window needs 2.29 on `pin_data[168]`). A lower clock latency at the
  top (the root's delay chain, 520 ps at SS, and the macro tree's path to
  the partition pins are both balancing delay), hold delay in wire rather
  than cells, or stream registers later at SS and earlier at FF are what
  can close it (runs, gla_top_eco_clock;
  earlier readings took it for a corner swing, then for a short common
  path). The east edge's leaves came 122 ps late. The committed
  flow now inserts a clock ECO stage (`make eco-clock-gla_top`, runs,
  gla_top_eco_clock) before the routing ECO: the top's 17 clock gates move
  onto the register tree, and the late port leaves get a new feed. Its
  first run brought every port register within 41 ps of the mean at FF and
  all but nine within 55.5 ps at SS; it also brought the output stage's
  control registers 186 ps earlier, which broke the `out_ready` path that
  hold repair had padded, and the routing ECO on it stalled near -99 ps.
  The second run aims those leaves 30 ps after the mean and follows the
  mean as the gates move: on its routed result every port register is
  within 49.1 ps of the mean at SS and 37.6 ps at FF (a probe with the
  flow's constraints, one corner a session), and sign-off's clocks check on
  it reads a port skew of 61.6 ps (two spare flops over 55.5) before any
  routing ECO; its setup (-119.6 ps) and hold (-30.1 ps) are still to be
  mended by the routing ECO, the stream inputs among them. The routing ECO (now with calibrated estimates, bypasses of hold
  buffers on setup paths, and clock-pin repeaters ahead of hold repair)
  has not yet run to the end on it; in scratch sessions on the first
  result its setup step took the `out_ready` paths from -146 ps to
  positive and left four lane scan inputs at -32 to -107 ps. Earlier attempts at the edge leaves: copies of their tree paths (runs
  s9 to s9c) and a repeater spine (scratch run s12).
- DRC and static drop have not been run on the top's routing ECO database
  (routing and LVS pass on it).
- The gate's rtl check fails from the chain stitching on, a fault of the
  tool (`tool:` row, tried again with signoff 1.6d); the check on the
  floorplan database and equivalence of the routed netlist to the
  synthesized one stand in.
- The top's spare groups cannot be both about 2% of its cell area and
  within 30 um of every site.
- Flat timing, with each net across a partition's edge stitched into one
  network, misses setup by 85.4 ps at SS (556 endpoints at the stream
  inputs, the output and feed stages and four lane scan inputs) and the
  top's own hold (runs, flat_timing).
- The bench's twelve runs take 43 s together on an idle host, against
  under 40 s (runs, bench_time).
- The cell counts are about 2.5 times the plan's, at the plan's area per
  cell; the locked sizes are twice the requirements' (`locked-cells`).
