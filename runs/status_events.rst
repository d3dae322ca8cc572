STATUS events and the top built again (run s14)
===============================================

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
