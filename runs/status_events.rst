STATUS events and the top built again (runs s14 and s15)
========================================================

A STATUS read could return 0x00000000 with a chunk in flight, once after a
core reset and once at a chunk boundary where the last output beat and the
next chunk's first beat move on one edge. Commit bb8deb4 gives the register
file the stream's events in the cycle after their transfers and adds bench
sweeps that fail on the earlier RTL. The machine had been replaced again,
so every level was built from the committed files once more, the top with
the new RTL.

Bench and RTL checks
--------------------

The swept reads are raised at a reg_clk edge near the middle of a clk cycle,
so that each is performed on one clk edge. On the RTL before the change
(``signoff run --only design,bench`` with the new bench)::

    fail run/test=core_reset,seed=4: BENCH FAIL, after: ERROR at 47755.217 ns, clk cycle 42984:
      start beat at clk edge 8 from the STATUS request: read 00000000, expected 00000008 or 00000001
    fail run/test=rounding,seed=11: BENCH FAIL, after: ERROR at 54507.217 ns, clk cycle 49061:
      chunk boundary at clk edge 8 from the STATUS request: read 00000000, expected 00000001

The start-beat sweep read BUSY with the beat taken up to clk edge 7 after
the request and SYNCING from edge 9, so edge 8 showed neither. With the
change it reads BUSY up to edge 9 and SYNCING from edge 10, and the four
boundary points (edges 7 to 10, in runs ``extremes``, ``rounding``,
``slow_decay`` and ``review``) read 0x00000001.

=============================== ================== ====================
check (sign-off folder)         RTL before         RTL of bb8deb4
=============================== ================== ====================
bench, new sweeps (old-rtl)     2 of 12 runs fail  n/a
bench (s14-cov)                 n/a                16 of 16 items
coverage (s14-cov)              n/a                7 of 7 items
mutants (s14-mutants)           n/a                2 of 2, 4 survivors
bench cycles, twelve runs       n/a                555,529
bench time, loaded host         n/a                49 s
=============================== ================== ====================

A first form of the boundary sweep (five extra chunks in ``sequences``)
took the twelve runs to 712,366 cycles; placing one point at the end of a
chunk that each of four runs already checks cut that to 555,529. The
mutant survivors are in lane and gate logic (lane_state_pass,
gate_log, lane_fp32_multiply, gla_gate's valid_e), none in the changed
modules. ``.ci/run`` on a clean clone of 9673670 with an empty HOME passed
(``ci: every step passed``, 27 min 17 s). Not covered by a bench check: an
ORDER_ERR read while its beat is still held in the pin register.

Partitions built again
----------------------

``make views-gla_lane`` and ``make views-gla_gate`` side by side at six
threads. Every figure that the records of run s13 give came out the same:
83 and 2 threshold swaps, and the same routing ECO edits (6_eco_edit.log)::

    gla_lane:
    [INFO FLW-1061] wire12938 BUFx6f_ASAP7_75t_SL to BUFx10_ASAP7_75t_SL for 1 slew pins of net12933
    [INFO FLW-1060] Calibrated endpoints: 13789 (13761 for hold)
    gla_gate:
    [INFO FLW-1060] Calibrated endpoints: 13517 (13515 for hold)
    [INFO FLW-1062] u_log.sum_high_b[18]$_DFF_P_/SI: 1 delay cells, setup 864.31 (floor 5.00, offset 88.22), hold 10.96 (offset -54.77)

Sign-off was not run again on them; the rows of run s13 stand for the same
results. The hand-off rules of commit 7b39bdf wrote both partitions'
resolved SDC (``make sdc-gla_gate sdc-gla_lane``).

The top with the new RTL
------------------------

``make eco-route-gla_top`` at eight threads from 18:08 UTC, RTL of
bb8deb4.

==================== ============================== ==============================
stage                run s14                        run s13
==================== ============================== ==============================
placement            -11.5 ps, TNS -285 ps          -74.1 ps, TNS -6,507 ps
clock tree           -39.5 ps, hold -164.2 ps       -21.0 ps, hold -31.2 ps
global route         -65.9 ps, TNS -6,206 ps,       -53.6 ps, TNS -831 ps,
                     hold -147.8 ps, no overflow    no overflow
==================== ============================== ==============================

The placement's worst paths run from scan_en to the stream input
registers' scan enables, a flow-only path (the flow times scan_en in func
mode). After the tree the worst hold path is in_valid to
u_input.pin_valid, whose leaf (clknet_leaf_12_clk_regs, the two port
registers u_input.in_ready and pin_valid at the west edge and four spare
flops) hangs at the far end of clknet_3_2_1_clk_regs: from its driver at
(243.3, 160.1) um the net's repair buffers run north and round the
north-west lane, (243.3, 251.4), (116.4, 327.2), (9.5, 305.6), to the
leaf buffer at (7.7, 179.8). The two registers' clock pins arrive at
942.0 ps at FF, against a median flop of 539.9 ps (FLW-1030; probe of
4_1_cts.odb with placement parasitics)::

    168.20  882.69 ^ wire11120/Y (BUFx12f_ASAP7_75t_SL)
     87.85  970.54 ^ wire11119/Y (BUFx16f_ASAP7_75t_SL)
    108.23 1078.77 ^ clkbuf_leaf_12_clk_regs/Y (BUFx24_ASAP7_75t_L)
    -290.75   slack (VIOLATED)

The tree hook found no register tree net within 60 um that brings the two
port registers nearer the mean (FLW-1010: 245.4 and 245.1 ps off, not
moved), and hold repair stopped at -164.2 ps (RSZ-0064). The clock ECO
feeds late port register leaves anew after routing (runs,
gla_top_eco_clock); the tree step itself only delays early leaves.

At global route (5_global_route.rpt, the router's estimate) the worst hold
path is the same, -147.8 ps into u_input.pin_valid, and hold repair placed
878 buffers and stopped short (RSZ-0064, 517 endpoints found). Setup
repair ended at -58.6 ps on u_output.out_data[233], an output register.

Detailed routing at eight threads ran all its iterations in 1 h 07 min
(6,460 markers after the first pass, 12 from the 9th, 6 from the 34th, 2 from
the 48th to the end, 20.2 GB
peak) and left two markers of the kind that run s13 left, a net's M6 wire
reaching 0.059 um into the gate's abstract at its west edge
(``5_route_drc.rpt``)::

    violation type: Short
        srcs: inst:u_gate net:op_data\[453\]
        bbox = (253.9680, 204.6720) - (254.0590, 204.7040) on Layer M6
    violation type: Short
        srcs: inst:u_gate net:op_data\[453\]
        bbox = (253.9680, 220.4160) - (254.0590, 220.4480) on Layer M6

The gate's abstract has its signal pins on M6 at the edge (0.069 by 0.032
um) and obstructs M6 over the whole block, pins included. The cause of
the two wires was not read. The final stage was still running when the
session ended; the threshold swaps, clock ECO, routing ECO and sign-off
have not run.

The top's ECO chain with the new RTL (run s15)
----------------------------------------------

The build folder of run s14 was still there. ``make eco-gla_top`` (which
builds through the routing ECO) at eight threads on the base run's
database of run s14 (RTL of bb8deb4).

Base run, final stage (``6_report.json``, the flow's own SDC, in which
scan_en is free): setup -37.0 ps (TNS -132 ps), hold -99.5 ps (TNS -4,114
ps), the top's own cell area 2,960.6 um2, with the two M6 shorts of run
s14 in the routed database.

Threshold swaps (flow variant eco): 277 cells swapped; setup +4.3 ps, hold
-96.1 ps (in_valid to u_input.pin_valid, the late leaf at the west edge).

Clock ECO (flow variant eco_clock, ``6_clock_edit.log``)::

    [INFO FLW-1100] 543 port registers on clk, mean clock arrival 944.5 ps late at SS, 534.7 ps early at FF
    [INFO FLW-1104] clkbuf_leaf_12_clk_regs holds 2 late port registers, 190.5 ps late at SS and 131.6 at FF on the mean
    [INFO FLW-1107] clkbuf_leaf_12_clk_regs fed from clknet_1_0_1_clk_regs through 4 new buffers: predicted -15.7 ps at SS, +18.5 at FF after the moved mean
    [INFO FLW-1107] clkbuf_leaf_46_clk_regs fed from clknet_2_3_1_clk_regs through 2 new buffers: predicted +35.5 ps at SS, +30.3 at FF after the moved mean
    [INFO FLW-1107] clkbuf_leaf_45_clk_regs fed from clknet_2_2_0_clk_regs through 4 new buffers: predicted +15.8 ps at SS, +13.2 at FF after the moved mean
    [INFO FLW-1113] Branch registers: 7 delay stages removed, 182.0 ps at SS and 95.1 at FF by the extraction
    [INFO FLW-1113] Branch u_gate: 7 delay stages removed, 180.3 ps at SS and 93.8 at FF by the extraction
    [INFO FLW-1114] Port registers' estimated mean clock arrival -93.4 ps at SS, -48.6 at FF
    [INFO FLW-1108] Clock ECO: 16 clock gates moved, 3 port leaves fed anew, 72 clock buffers removed, 38 dead and 42 balancing, 10 added

The first form of the clock ECO tried only the eight register tree nets
nearest each late leaf. For the west-edge leaf of in_ready and pin_valid
all eight came 34 to 119 ps after the target at SS (the nearest nets are
the ends of the repair-buffered net that runs round the north-west lane),
and the leaf stayed 190.5 ps late. Commit 876720e tries the eight earliest
nets as well; from clknet_1_0_1_clk_regs (three repeaters and one delay
buffer) the leaf is predicted -15.7 ps at SS and +18.5 ps at FF off the
moved mean.

The clock ECO's route with only an M7 band over the partitions' west and
east edges (that first form) routed in 32 min 33 s after one attempt that
stopped on a pin without access (DRT-1231, u_input.beat_data[41] SE, its
net routed again) and ended with one marker, so the step stopped
(FLW-0965)::

    violation type: Metal Spacing
        srcs: inst:u_gate net:op_data\[380\]
        bbox = (414.5200, 212.6340) - (414.5350, 212.6520) on Layer M2

The M3 tracks lie at 0.009 + 0.036 k um, so one lies 0.029 um outside the
gate's east edge (414.520 um); the M2 pad of a via there (0.014 um half
width) comes 0.015 um from the gate's M2 obstruction, against 0.018 um of
spacing. The two M6 shorts of runs s13 and s14 are the same kind on M7:
the M7 track on the gate's west edge plus one pitch, with the M6 pad of a
via at each end inside the gate. Commit 876720e obstructs the M3, M5 and
M7 tracks at every partition's west and east edges (one pitch each side
on M3 and M5, 0.09 um on M7), where no partition has a pin, and routes
again each net with a wire or via pad there (49 nets, no supply wire in a
band). The clock ECO then routed to 0 markers (second attempt, after the
same DRT-1231 stop on the first: 833 markers after the first pass, 0
after the 9th iteration, 33 min 0 s; ``6_eco_route_2.log``).

The clock ECO's result (``6_report.json``, the flow's own SDC): setup
-173.0 ps at in_valid to u_input.pin_valid, whose leaf is now early while
its input keeps the hold buffers placed for the late leaf; hold -115.9 ps
at u_output.buffer_count[2] SI (a shift path from a moved leaf); 18 slew
pins (17 of them since the base run, one the input of a new clock
repeater, eco_clock_49, 429 ps).

Routing ECO edit step (``6_eco_edit.log``)::

    [INFO FLW-0960] Routing ECO: 299 hold endpoints, 18 slew pins, 0 clock pins, worst setup slack -170.70
    [INFO FLW-1063] Delay cells read again: 301 endpoints, 12 steps down the ladder, 218 cells taken out

17 slew nets took a larger driver and one a repeater; 12 resizes and 24
hold-buffer bypasses for setup (131 refused); 808 delay cells placed, and
270 endpoints got none, since every place left setup under its 5 ps floor
while hold was still 20 to 48 ps short at FF: all of them stream input
registers (256 u_input.pin_data, 8 pin_scale, 5 pin_tag, pin_last).

Why the stream inputs lost their window. The stream input registers sit
behind the clock gate u_input.u_pin_gate, which the tree builder hung on
the partitions' macro tree behind a private chain of 15 delay buffers
(delaybuf_62 to 76, about 340 ps at SS) and two more (clock_delay_14 and
13). The clock ECO's first edit left the gate there, since it was then
-2.7 ps at SS and +0.5 ps at FF off the port registers' mean; its third
edit then cut 7 stages (about 180 ps at SS) from the register tree's root
and from each partition's chain, but not from this gate's chain, which is
no branch of that edit. A probe of the clock ECO's result (propagated
clock, its extraction) reads the clock of u_input.pin_data[0] at 947.0 ps
(SS, late) and 539.5 ps (FF, early), while the port registers' mean moved
about 93 ps earlier at SS: the 270 stream input registers are now late
against the budgets' reference, which costs hold at FF, and the routing
ECO's hold cells cannot make it up within the setup floor. The mend, not
yet made: the third edit must treat each clock gate that stays on a chain
of its own as a branch, and cut the same delay from it.

The routing ECO routed in one attempt to 0 markers (2,796 after the first
pass, 23 min 58 s). Its result (``6_report.json``, the flow's SDC): setup
-40.7 ps (TNS -975 ps), hold -40.1 ps (TNS -8,121 ps), both at stream
input registers, 3 slew pins, the top's own cell area 2,971.6 um2.

.. image:: gla_top_s15_eco_route.png

The routing ECO database of run s15 (``scripts/layout_image.tcl`` with
``HIGHLIGHT`` set to ``eco_*``): partitions grey, the top's cells blue,
spare groups red, the clock ECO's and routing ECO's cells green (at the
stream inputs on the west edge).

Sign-off of the top (run s15)
-----------------------------

Three runs on the routing ECO database, each with its own folder: the
checks of the RTL (``--only lock,design,bench,coverage,mutants``), the
rest but the decks (``--only`` every other check, folder ``gla_top``, from
which flat timing reads), and the decks (``--only drc,lvs``, then ``--only
drc``)::

    SIGNOFF PARTIAL gla_top (not signed off): 5 passed; not run: ...
    SIGNOFF FAIL gla_top (not signed off): 17 passed; failed: goals, record; open: slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults; not run: lock, design, bench, coverage, mutants, drc, lvs
    figures: synth_cells=7895 ... cell_area_um2=2641.3 wire_length_um=5.5499e+05 power_mw=313.8 period_ns=1.111 setup_slack_ns=-0.038458 hold_slack_ns=-0.033908 timed_endpoints=14225 ...

================ ===========================================================
check            run s15, routing ECO database, RTL of bb8deb4
================ ===========================================================
lock, design     pass
bench, coverage  pass (16 and 7 items)
mutants          pass (2 of 2 items)
gatesim          pass, 24 of 24
equiv, rtl       pass
routing          pass (6 of 6)
lvs              pass (7 of 7, 1,093 s)
drc              pass (3 of 3, 456 of 2,278 windows)
ir, power, grid  pass (power 313.8 mW, partitions at their own runs' power)
slack            open: setup -38.5 ps at SS (99 endpoints, in_data[138] to
                 u_input.pin_data[138]); hold -33.9 ps at FF (270 endpoints,
                 in_data[219] to u_input.pin_data[219]), -23.3 ps at TT
clocks           open: port skew 131.0 ps at SS against 55.5 (271 of 547
                 port registers over; u_input.pin_data[191] at 900.1 ps
                 against a mean of 769.1), 101.4 at TT, 95.7 at FF
electrical       open: slew 668.4 ps at place8982/A and 628.6 ps at
                 place8878/A (limit 320 ps) at SS, TT and FF
levels           open: gla_gate's run is OPEN (its rtl row)
goals            error: bench_chunk_cycles is measured by the bench, which
                 this run left out (the RTL run measured 48,855)
record           fail: cell area 2,641.3 um2 and wire length 554,990 um
                 against the rows of the base run (2,859.8, 572,730)
================ ===========================================================

The goals and record failures come from splitting the run: the goal's
figure comes from the bench, and the record's rows are of an earlier
database, to be written again by a whole run with ``--record``.

Port skew and hold say the same: the 271 registers behind
u_input.u_pin_gate (the stream inputs) come about 130 ps after the port
registers' mean at SS, since the clock ECO cut the other branches' delay
and not this gate's (above). The slew misses are two nets that cross the
gate's column, place8983 to place8982 and place8879 to place8878 (from
y = 249 to 85 um and back at x = 313 to 357 um). The routing ECO gave each
driver a larger size (BUFx3 to BUFx8) for its slew pin of 363 and 375 ps;
the routing ECO's global route then routed the two nets again around the
gate on M2 and M3 (net8977: 325.0 um, against 205.4 um in the clock ECO's
database, 165.5 of it on M7 over the gate; net8873: 329.8 against 209.2),
which took the slew to 668 and 629 ps. Only the base run's global routing
sees the gate as a core cell, with M7 over it free (flow/grt_blocks.tcl,
sourced in the top's global-route hook); the ECO steps' global route sees
it as a block.

Partitions' sign-off again, with signoff 1.6d on the results of run s14
(the session's notice asks each ``tool:`` row to be tried again)::

    SIGNOFF PASS gla_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF OPEN gla_gate (not signed off): 26 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Both wrote the same figures to ``runs/signoff.csv`` as run s13 (the file
is unchanged). The gate's rtl check fails on the same 3,135 registers and
the same four SRAM address inputs.

Floorplan check of the top's routing ECO database (``make
check-floorplan-gla_top ODB=...``): every item passes but the spare share
(103 groups, 6.16% of the cell area, row ``spare-share-top``); SLVT 11.6% of
15,788 cells; channels 11.77 to 11.80 um (columns) and 8.75 to 8.78 um
(rows); 5 scan chains hold all 3,106 scan flops.

Hand-off: ``make views-gla_top sdc-gla_top handoff`` ran the top's rules
for the first time. gla_top.lef obstructs M1 to M8 and leaves M9, where its
supply pins are, open; the three Liberty views carry the clock tree path;
the resolved SDC's port references equal sign-off's effective SDC in all
six cases (func and shift at WC/SS, TC/TT and BC/FF:
u_output.buffer_3_data[30], buffer_0_data[110] and merge_1_data[29] for
clk; u_reg_port.request_address[3], request_wdata[14] and request_wdata[0]
for reg_clk). ``handoff-check``: 39 files; ``handoff-selftest`` refuses
its four broken copies.

Scan (``make scan-gla_top``): the five chains shift through the routing
ECO netlist and the partitions' netlists without error (``SCAN PASS: 5
chains, 14836 shift cycles``).

Flat timing (``make flat-timing`` on the sign-off folders of run s15):

============== ============================= ==============================
case           setup                         hold
============== ============================= ==============================
SS, func       -85.8 ps, 339 endpoints       +18.2 ps
SS, shift      +618.1 ps                     +19.0 ps
FF, func       +77.6 ps                      -6.4 ps, 61 endpoints
FF, shift      +850.9 ps                     -8.0 ps, 112 endpoints
============== ============================= ==============================

The worst setup endpoints are SI pins in lane 0 reached from the scan_in
ports (scan_in[1] to u_lane0 stored[175] SI, -85.8 ps) and the stream input
registers (u_input.pin_data[138], -67.3 ps); the worst hold endpoints are
the merge stage's registers fed from the lanes (u_output.merge_1_data[132],
-6.4 ps) and the stream input registers (u_input.pin_data[219], -8.0 ps in
shift mode).

``.ci/run`` on a clean clone of bf0bbe5 with an empty HOME passed (``ci:
every step passed``, about 21 min).

DRC of the top (``--only drc``, its own folder, ten jobs; the first decks
run was stopped after LVS passed, to free the jobs): ``PASS drc 3 of 3
items passed, 2738 s``, the deck on 456 of the die's 2,278 windows.

Not done in run s15: a whole sign-off run with ``--record``, and the two
mends that the misses above name (the clock ECO's cut of a staying clock
gate's chain, and the ECO steps' global route over the gate), each of
which needs the clock ECO and the routing ECO to run again (about 2 h 30
min at eight threads).
