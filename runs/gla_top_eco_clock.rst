Top: clock ECO before the routing ECO
=====================================

The sign-off run of the top's routing ECO database (runs, gla_top_eco_route)
left setup at -32.3 ps at SS and hold at -12.9 ps at FF, all but one at the
stream input registers, and a port skew of 136.6 ps at SS against 55.5. This
record is of the flow variant ``eco_clock`` (``flow/gla_top/eco_clock.tcl``,
``make eco-clock-gla_top``), which now stands between the threshold swaps
and the routing ECO, and of the routing ECO run again on its result. Every
figure is from runs in build folders only, with the flow pinned at eight
threads.

Diagnosis
---------

The nominal clock arrivals were not the problem. Read one corner to a
session on the routing ECO database with the real extraction, the 270
registers of ``u_input.u_pin_gate`` were 21.4 ps after the mean of all
registers at SS and 14.7 ps after it at FF. The setup report of sign-off
shows what was::

    clkbuf_leaf_36_clk_regs/Y   0.9279   u_output.out_data[162]/CLK   0.9292  (reference, late)
    clkbuf_leaf_1_u_input.pin_clk/Y ...  u_input.pin_data[22]/CLK    1.9477 - 1.111 = 0.8367  (capture, early)

The stream budgets count from a register's clock pin (``-reference_pin``),
and the reference register and the stream registers shared only the clock
root's first two buffers (``wire11928``, ``wire11927``, 55.6 ps). Below the
split, 880 ps of clock path took the late derate (1.05) on one side and the
early one (0.95) on the other: 92.5 ps between them at SS, 90 ps at FF.
Setup needed the stream input path under 245 ps at SS and hold needed it
over 104 ps at FF; the path's delay scales about 2.7 times from FF to SS, so
both could not hold. The tree builder had hung every clock gate on the
partitions' macro tree, behind chains of delay buffers of their own (up to
14 ``delaybuf`` and four ``clock_delay`` cells), while the ungated registers
had their own register tree behind the root's delay chain.

(Correction, later in the same session: the common path does not enter a
port path at all, see "Sign-off's timing checks on the second result"
below; the 92.5 ps is 10% of the clock latency.)

The port skew came from the register tree's east edge: the leaf of the
output stage's control registers was reached through three repeated wires
(``net11929``, ``net11928``, ``net11927``) and was 122 ps after the mean at
SS.

What the step does
------------------

1. Every clock gate of ``clk`` moves to the register tree net that puts its
   registers nearest the port registers' mean arrival at both corners,
   within 200 um; its private delay buffers are removed. The arrival at each
   tree net and the branch delay below each gate come from the extraction;
   only the new wire (gate pin against the net's driver) is a placement
   estimate, with clock wires on M5.
2. Register tree leaves whose port registers are over 40 ps late get a new
   feed: the lowest buffer above them is fed from the tree net that brings
   it nearest the mean, through repeaters every 90 um along an L that keeps
   out of the partitions, plus delay buffers while it is early.

``port_registers`` (now in ``flow/gla_top/clock_sets.tcl``) counted every
cell as a level, so with hold buffers in front of the input registers it
found 60 of about 540 port registers; buffers and delay cells now count no
level.

The edit (``6_clock_edit.log``)::

    [INFO FLW-1100] 539 port registers on clk, mean clock arrival 950.6 ps late at SS, 543.7 ps early at FF
    [INFO FLW-1103] u_input.u_pin_gate.u_icg from clock_delay_12_net to clknet_2_1_1_clk_regs: predicted +5.7 ps at SS, -6.3 at FF off the mean (was +0.5 ps at SS, +1.9 at FF)
    [INFO FLW-1103] u_output.u_merge_1_gate.u_icg from clock_delay_24_net to clknet_2_0_0_clk_regs: predicted -3.8 ps at SS, -7.7 at FF off the mean (was -67.9 ps at SS, -36.3 at FF)
    [INFO FLW-1107] clkbuf_leaf_47_clk_regs fed from clknet_2_2_0_clk_regs through 4 new buffers: predicted -8.8 ps at SS, -2.9 at FF against the mean
    [INFO FLW-1108] Clock ECO: 17 clock gates moved, 3 port leaves fed anew, 89 clock buffers removed, 6 added

It was routed by the routing ECO's routing step in one attempt: 385
markers after the first pass, 1 after the second, none after the fourth,
66 min at eight threads.

Result of the clock ECO alone
-----------------------------

One corner to a session on the routed result with its own extraction
(``make`` run, scratch probe; the mean is over the 539 port registers):

=======  ==========  ==============================  ================
corner   mean (ps)   port registers off the mean     over 55.5 ps
=======  ==========  ==============================  ================
SS       978.0       -64.5 to +28.8 ps               9
FF       628.0       -40.7 to +28.6 ps               0
=======  ==========  ==============================  ================

The nine are the control registers of leaf 47, 64 ps early at SS. Two
predictions were off: the seven gates hung on ``clknet_3_7_0`` and the rest
loaded the tree and moved the mean 27 ps later at SS, which the step read
before the moves, and the new feed's repeaters came about 28 ps faster than
their placement estimate. The gated branches' registers came within -39.8
(``u_merge_0``) and +48.9 ps (``u_feed.u_spare_gate``) of the mean at SS.

The flow's final report then read -158.9 ps of setup, from ``out_ready`` to
``u_output.buffer_count[1]``: the path ran through six hold buffers (about
200 ps) that hold repair had put there while that leaf was 122 ps late. The
routing ECO's setup step now hands such a path's load to the buffer's own
input net, where hold at FF through the load allows it.

Second run
----------

Three changes to the step (commit of this record):

- The gates' trials read the net's driver with the estimate's change since
  the start (the load of this and earlier moves) and the port registers'
  mean as it moves; without them the seven gates on ``clknet_3_7_0`` came
  25 ps later against the mean than predicted.
- New feeds are scaled by the register tree's extraction-to-estimate ratio
  over its stages (0.990 at SS, 0.995 at FF: the estimate was not the
  first run's error, the moving mean was).
- Late port leaves are aimed 30 ps after the moved mean, not onto it: their
  registers' input paths had been timed, and hold-padded, with the late
  leaf.

::

    [INFO FLW-1109] Register tree stages: extraction over estimate 0.990 at SS, 0.995 at FF
    [INFO FLW-1103] u_input.u_pin_gate.u_icg from clock_delay_12_net to clknet_2_1_1_clk_regs: predicted -0.6 ps at SS, -2.5 at FF off the mean (was +0.5 ps at SS, +1.9 at FF)
    [INFO FLW-1110] The gates' moves shift the port registers' estimated mean by +40.0 ps at SS, +18.6 at FF
    [INFO FLW-1107] clkbuf_leaf_47_clk_regs fed from clknet_2_2_0_clk_regs through 7 new buffers: predicted +28.7 ps at SS, +19.0 at FF after the moved mean
    [INFO FLW-1108] Clock ECO: 17 clock gates moved, 3 port leaves fed anew, 89 clock buffers removed, 11 added

Routed in one attempt (382 markers after the first pass, 5 after the
second, none after the fourth; 58 min at eight threads). One corner to a
session on the result with its own extraction (scratch probe):

=======  ==========  ==============================  ================
corner   mean (ps)   port registers off the mean     over 55.5 ps
=======  ==========  ==============================  ================
SS       989.6       -49.1 to +42.0 ps               0
FF       638.2       -30.7 to +37.6 ps               0
=======  ==========  ==============================  ================

Every gated branch's registers came within -13.7 (``u_beat_gate``) and
+36.5 ps (``u_merge_1``) of the mean at SS and within -34.5 and +24.9 ps
at FF. This is the scratch probe's reading with the flow's SDC, not
sign-off's port skew check, which has not yet run on it. The flow's final
report reads -128.7 ps of setup (``out_ready`` to
``u_output.buffer_count[1]``, still through the hold buffers that the
routing ECO's setup step is to bypass) and -19.8 ps of hold (an output
queue register), which the routing ECO is to mend.

Sign-off's timing checks on the second result
---------------------------------------------

``signoff run`` with a scratch copy of ``signoff/gla_top.toml`` whose top
database is the clock ECO's (build folder only, ``--only
corners,parasitics,slack,clocks,electrical``; before any routing ECO):

=========================== ======================= ==========================
item                        routing ECO database    second clock ECO result
                            (runs, gla_top_eco_route)
=========================== ======================= ==========================
port skew, SS               136.6 ps, 24 over       61.6 ps, 2 over (``SPARE_G11_8``/``_9``)
clock-pin slew, TT          97.9 ps, 5 pins         89.6 ps, 5 pins
setup, SS                   -32.3 ps, 157           -119.6 ps, 75 endpoints
hold, FF                    -12.9 ps, 210           -30.1 ps, 378 endpoints
slew                        clean                   8 pins at SS (the 14 that the routing ECO repeats)
=========================== ======================= ==========================

The setup misses are ``out_ready`` to the output stage's control registers
(the hold buffers above), 48 stream input registers and eight
``out_data`` registers; the hold misses are 270 stream input registers
(-15.2 ps at FF) and ``u_output.merge_1_data`` from ``u_lane2``'s result
bus (-30.1 ps). On the stream inputs the reference registers at SS and FF
are now on the output gates' branches of the register tree, which share
the root chain and ``clknet_0_clk_regs`` with the stream registers, so
the stream registers had been expected to take the common path's credit
over 548 ps of the 990 ps at SS. They do not: a port path's launch is the
reference register's arrival plus the input delay, and both sign-off and
the flow's timer report ``clock reconvergence pessimism 0.0`` on it (probe,
``report_checks`` on ``u_input.pin_data[168]`` with the extraction, one
corner a session, equal to sign-off's -18.6 and +0.9 ps). The derates cost
a port path 10% of the whole clock latency, wherever its register hangs:
122.7 ps between reference (late, 999.8 ps) and capture (early, 877.1 ps)
at SS, of which 29 ps nominal, and 80.4 ps at FF, of which 21 nominal.
For ``pin_data[168]`` hold at FF needs 93.7 ps of data path and setup at SS
allows 214.7 ps, a ratio of 2.29, while its cells (a BUFx2, an HB4, two
BUFx2) give 2.47 (233.3 against 94.6 ps). 49 of the stream registers miss
setup at SS and hold at FF at once. What can close the window: a lower
clock latency at the top (the root's delay chain, 520 ps at SS, balances
the top's registers to the partitions' internal trees), the stream
registers nominally later at SS and earlier at FF than the reference,
or hold delay that scales less between corners than cells do (wire). The two spare flops on a port path are 61.6 ps
early: a spare group's flop is clocked from its nearest leaf, not from a
balanced net.

Routing ECO on the first result (stopped)
-----------------------------------------

The routing ECO's edit step was run on that result three times, each
stopped in its setup step, and changed between them:

- On the first try the path's start was a port (``out_ready``), which the
  sizing loop took for a cell pin (STA-2200); ports are now left out of a
  path's pins. On the second, the delay cells' families are not usable
  (``*xp*`` is on the don't-use list), so a dictionary look-up failed;
  such a cell now has no larger drive to try.
- The third try showed that in the estimate mode a resized cell's nets lose
  their estimate until the next ``estimate_parasitics``, so a trial read
  high (``_10751_`` OR2x2 to OR2x6: -93.7 to -62.1 ps on the trial, -90.7
  estimated again). Each move now stands only if the design's worst slack,
  estimated again, has risen (FLW-1058 otherwise).
- A buffer on the path now tries handing the path's load to its own input
  net (its other loads keep it). On ``out_ready``::

      [INFO FLW-0960] Routing ECO: 302 hold endpoints, 14 slew pins, 5 clock pins, worst setup slack -155.55
      [INFO FLW-1057] place11004/A bypasses hold14168 BUFx2_ASAP7_75t_R (removed), worst setup slack -142.89 to -113.24
      [INFO FLW-1050] place11004 BUFx5_ASAP7_75t_L to BUFx12f_ASAP7_75t_L, worst setup slack -112.79 to -99.54
      [INFO FLW-1058] _10751_ OR2x2_ASAP7_75t_SL to OR2x4_ASAP7_75t_SL refused: worst setup slack -99.53 estimated again, against -99.54

  The other hold buffers on that path were not reached: each round the
  resize trials, read high, won against the bypasses and were then refused
  (FLW-1058), and a round took two minutes. A probe on that database (placement
  estimates, clock wires on M5) read +97 to +153 ps of hold at FF through
  every load of the six-buffer chain, so they were free to go. The step was
  stopped at about -99.5 ps.

Further changes, each run in a scratch session on that database (edit
only, no routing; the extraction there is the base run's, so the
calibrated hold figures of those sessions are not sign-off-like, and the
setup step reads placement estimates throughout):

- Bypasses are tried first and resizes only on a round without one.
- Each round takes the worst endpoint that is not yet stuck; a move must
  raise that endpoint's slack and keep the design's worst, and an endpoint
  where nothing helps is left as stuck (FLW-1051) instead of ending the
  step.
- The setup step runs after the clock-pin repeaters and the hold step: in
  the session before, an insert_buffer after its edits stopped on an
  inconsistent parasitics state (EST-0104). Buffers left without loads are
  destroyed only after the last inserted cell.
- That session took ``out_ready`` to the control registers from -145.9 ps
  to +5.4 ps (``buffer_count[2]``), +23.4 (``read_select[0]``) and so on,
  by bypassing ``hold14168``, ``place11004``, ``hold14126``, ``hold13877``,
  ``hold12560`` and ``hold13878`` for the path's loads, and left
  ``u_lane0/scan_in[0..3]`` stuck at -32 to -107 ps (long repeated wires
  from the top's last scan register, with nothing to bypass). It also took
  repeaters off long wires on the ``out_data`` paths, so a bypass is now
  refused where the design's count of slew and capacitance violations
  rises.

The last of these versions then ran to the end of its edit step in a
scratch session on the first clock ECO database (no routing): 19
repeaters (14 for slew, 5 clock pins), 133 delay cells, 33 bypasses (8 of
them removing the buffer) and 4 resizes in the 60 rounds of the setup
step, 18 resizes refused on their second estimate, and 5 endpoints left
stuck (``u_lane0/scan_in[0..3]`` at -32 to -107 ps and ``u_lane3/scan_en``
at -21.8 ps, all in the flow's constraints, where scan_en is free); the
legalizer moved new cells at most 36.5 um, and the edited database was
written. That session's figures are placement estimates on the wrong
database for the routed result and stand for nothing but the step's
working order.
The edit step's other changes ran in scratch sessions. On the threshold-swap
database of the base run, without routing: every net read with placement
estimates and clock wires on M5 read ``u_input.pin_data[22]`` at -36.7 ps
of setup and +12.6 ps of hold, against -35.8 and +8.4 with the extraction
(uncorrected, with the platform's clock wire resistance, -17.8 and -40.1);
the clock-pin repeaters were all kept (three of them at the beat_clk
branch); 685 delay cells went in and 273 endpoints, the stream inputs among
them, kept none, since every place took setup under its floor. Before the
clock ECO the stream window could not hold at both corners, and the
corrected estimates now say so instead of trading hold for setup.

Where the clock latency comes from
----------------------------------

From the base run's tree step (``4_1_cts.log``): the partitions' clock
pins arrive at 370 to 388 ps at FF (647 to 666 ps at SS), their views add
a clock tree path of 176.1 ps (lane) and 156.8 ps (gate) at FF, and the
hook balanced the top's registers to them at 548.2 ps at FF, through the
root's delay chain (``delaybuf_94`` to ``_105`` and ``clock_delay_0`` to
``_4``, 17 buffers, 520 ps at SS in the clock ECO's probe of the tree).
The register tree itself reaches its leaves about 440 ps after
``clknet_0_clk_regs`` at SS. Both the root chain and the macro tree's
path to the partition pins are delay that the balance added on top of
each other; taking equal amounts from both would keep every internal
path's skew and cut the latency, and with it the port paths' 10% (a
latency of 550 ps at SS would leave about 55 ps at SS and 35 ps at FF
instead of 95 and 60). That, at the tree step or as a further clock ECO,
was the next step for the stream window; the third run below makes it as a
further clock ECO step. On the
second clock ECO result each partition pin sits behind 9 to 11 private
``clock_delay`` buffers (BUFx4, the hook's balance at FF) after the macro
tree's own buffers (probe, one corner: pins at 615.8 to 669.6 ps at SS),
and the register tree behind the 17 buffers of the root chain; the
partitions could be clocked from ``clkbuf_leaf_*_clk`` directly, about
250 ps earlier at SS, and the root chain shortened by as much.


Third run: balancing delay out of every branch
----------------------------------------------

The clock ECO's step 3 (commit 98b7215) measures, with the extraction, the
delay stages above the register tree's root buffer and above each partition
pin's driver: buffers that feed only the stage below them and stand within
20 um of it. It removes the deepest equal cut whose worst branch is within
12 ps of the register chain's at both corners, and removes the dead branches
that the gate moves leave (buffer chains that end in the tree builder's
dummy loads, where the old net kept a dummy load and the pruning stopped)::

    [INFO FLW-1111] Branch registers: 17 delay stages, 437.7 ps at SS, 236.7 at FF
    [INFO FLW-1111] Branch u_gate: 8 delay stages, 236.8 ps at SS, 130.3 at FF
    [INFO FLW-1111] Branch u_lane1: 8 delay stages, 210.6 ps at SS, 110.2 at FF
    [INFO FLW-1112] 2 dead clock branches removed, 39 cells
    [INFO FLW-1113] Branch registers: 7 delay stages removed, 181.3 ps at SS and 95.5 at FF by the extraction
    [INFO FLW-1113] Branch u_lane0: 7 delay stages removed, 178.9 ps at SS and 93.0 at FF by the extraction
    [INFO FLW-1114] Port registers' estimated mean clock arrival -184.5 ps at SS, -96.8 at FF
    [INFO FLW-1114] u_gate clock pin estimated -181.7 ps at SS, -94.4 at FF
    [INFO FLW-1108] Clock ECO: 17 clock gates moved, 3 port leaves fed anew, 89 clock buffers removed, 39 dead and 42 balancing, 11 added

The cut stops at seven stages because ``u_lane1`` has eight and the gate's
eighth stage (56.5 ps, with the wire from the shared ``delaybuf_21``) would
leave it 30 ps off; stages shared by two branches are not taken. The edit
step ran in a scratch variant at this script's commit (its log is the
variant's ``6_clock_edit.log``; the two helper procedures for dead branches
were merged into one afterwards without a change of behaviour) and its
database was routed, reported and written to GDS by the eco_clock recipe's
remaining commands. Routed in one attempt: 413 markers after the first
pass, 5, 4, then none, 61 min at eight threads (partly beside another
routing run). The flow's final report on it: setup -106.7 ps (TNS -954 ps)
and hold -20.6 ps, with the flow's constraints. One corner to a session on
the result (scratch probe, flow's SDC):

=======  ==============  ==============================  ================
corner   mean (ps)       port registers off the mean     over 55.5 ps
=======  ==============  ==============================  ================
SS       806.0 (989.6)   -43.0 to +40.0 ps               0
FF       530.1 (638.2)   -25.2 to +35.7 ps               0
=======  ==============  ==============================  ================

(in brackets: the second run). The latency fell by 183.6 ps at SS and
108.1 ps at FF. Sign-off's timing checks on this result, before the routing
ECO (scratch copy of the configuration as for the second run, ``--only
corners,parasitics,slack,clocks,electrical``):

=========================== ============================ ============================
item                        second clock ECO result      third clock ECO result
=========================== ============================ ============================
stream inputs, setup at SS  -23.2 ps, 50 registers       -0.5 ps, 1 (``in_valid``)
stream inputs, hold at FF   -15.2 ps, 270 registers      -4.4 ps, 154 registers
setup, SS                   -119.6 ps, 75 endpoints      -97.7 ps, 13 (``out_ready`` paths)
hold, FF                    -30.1 ps, 378 endpoints      -19.8 ps, 197 (scan inputs, stream inputs)
port skew, SS               61.6 ps, 2 over              62.8 ps, 2 over (``SPARE_G11_8``/``_9``)
clock-pin slew, TT          89.6 ps, 5 pins              89.8 ps, 5 pins
slew                        8 pins at SS                 8 pins at SS
=========================== ============================ ============================

The stream window now holds with room: the routing ECO's edit step on this
result put hold delay cells on 208 endpoints and refused none for setup
(on the second result it had refused 270, the stream inputs among them).
The spare flops ``SPARE_G11_8`` and ``_9`` stay 62.8 ps early at SS: a spare
group's flops hang on their nearest leaf, and the clock ECO does not treat
them as port registers (sign-off counts 547 port registers, the flow's
``port_registers`` 539).

Routing ECO and full sign-off on the third result
-------------------------------------------------

``make .../eco_route/6_final.gds`` at commit 98b7215 on the third clock
ECO result. The edit step (``6_eco_edit.log``)::

    [INFO FLW-0960] Routing ECO: 206 hold endpoints, 14 slew pins, 5 clock pins, worst setup slack -98.98
    [INFO FLW-0962] HB1xp67_ASAP7_75t_R eco_hold_21715260 before hold13710/A, hold at u_input.pin_data[203]$_DFF_P_/D 9.38 setup 9.17
    [INFO FLW-1057] input104/A bypasses hold14080 BUFx2_ASAP7_75t_R (removed), setup at u_input.pin_data[180]$_DFF_P_/D -1.51 to 17.88
    [INFO FLW-1051] u_lane0/scan_in[1] stays at -66.02: no bypass or larger drive on its worst path raises it

19 repeaters (14 on slew pins, 5 before clock pins), 208 delay cells (188
HB1xp67, 13 HB2xp67, 2 HB3xp67, 5 HB4xp67, all of the R flavour; 144 of
them on the stream inputs, 48 on ``u_output.merge_1_data``), none refused
for setup, 52 bypasses of hold buffers on setup paths (42 at the stream
inputs, 9 in the output stage), 4 resizes refused, and ``u_lane0/scan_in[0..3]``
stuck at -12.4 to -66.0 ps in the flow's constraints only (sign-off's
shift mode has no setup miss there). The legalizer moved new cells at
most 36.5 um. Routed in one attempt: 1,754 markers after the first pass,
then 114, 60, 9, 3, 3 and none, 58 min 53 s at eight threads. The flow's
final report: setup -42.1 ps (``in_data[203]``), hold -18.4 ps, both with
the flow's constraints. The floorplan check on the result: 16,669 cells,
SLVT 10.8%, spare groups 5.73% of the cell area (the known miss), every
other item passes.

.. figure:: gla_top_clock_cut_route.png

   The routing ECO database on the third clock ECO result, routed (the
   flow's final picture, downscaled): partitions in the quadrants and the
   centre column, the top's own routing in the channels.

.. figure:: gla_top_clock_cut_clocks.png

   The clock nets of the same database (the flow's clock picture,
   downscaled): the root at the north edge, the register tree in the
   column channels beside the gate and in the west middle channel.

The full sign-off run on this database (``signoff run signoff/gla_top.toml
-j 14 --record``, run s12):

- Pass: lock, size, design, bench (16 of 16), coverage, mutants (27 of 30
  over all modules with one more equivalent, 19 of 20 in control: the known
  survivors of runs, bench_and_mutants), gatesim (24 of 24), structure,
  equiv, rtl and crossings (the chain order and the renamed scan net of
  commit 6aed7ec's stitching now hold in a routed top), placement, grid,
  macros, routing, ir, power, corners, parasitics, sdc, constrained,
  exceptions.
- Open (slack): setup -33.7 ps at SS (58 endpoints, TNS -339 ps), hold
  -3.2 ps at FF (22), every one a stream input register.
- Open (clocks): port skew 63.4 ps at SS against 55.5 (``SPARE_G11_8`` and
  ``_9``); clock-pin slew passes.
- Fail (electrical): 9 loads of ``net8561`` at 320.3 to 323.7 ps against
  320 ps, at FF only.
- Not finished: drc and lvs were still running when the machine was shut
  down, so levels, goals and record were not reached; the run wrote no
  report and no record (``runs/signoff.csv`` keeps the base run's figures),
  and its build folder was lost with the machine. The figures above are
  what the run printed for each check as it ended.

The stream inputs: before the routing ECO, sign-off read them at -0.5 ps
of setup and -4.4 ps of hold; the edit step mended hold with delay cells
and read setup after each cell with its calibrated estimate. On
``u_input.pin_data[203]`` it predicted +9.2 ps of setup after an
HB1xp67_R; sign-off reads -33.7 ps (+30.1 before the cell), and a probe on
the result with its own extraction reads the same -33.74 ps and, with
placement estimates, -10.6 ps. The cell itself takes 53.8 ps at SS on that
path, next to the path's 117.9 ps HB4xp67_R from the base run's hold
repair. The calibration offset that the step measured at its start did not
hold to the end for these endpoints; which of the later edits moved them
was not found in this session. Two remedies follow from the libraries
(mid-table delays, SS over FF): a hold cell of the SLVT flavour
scales less between the corners (HB1xp67: 1.72 for _SL, 1.80 for _L, 1.90
for _R; HB4xp67: 1.72, 1.86, 2.05), so the same hold at FF costs less
setup at SS, and a setup check of every delay cell after the edit step's
last change would catch the misread ones before routing.
