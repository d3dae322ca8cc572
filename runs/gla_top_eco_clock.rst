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

  The other five hold buffers on that path were not bypassed: hold at FF
  through their loads stayed at its floor, since they also serve registers
  whose clocks did not move. The step was stopped there, at about -99.5
  ps, as no move was left that would close it.

The edit step's other changes ran in a scratch session on the threshold-swap
database of the base run, without routing: every net read with placement
estimates and clock wires on M5 read ``u_input.pin_data[22]`` at -36.7 ps
of setup and +12.6 ps of hold, against -35.8 and +8.4 with the extraction
(uncorrected, with the platform's clock wire resistance, -17.8 and -40.1);
the clock-pin repeaters were all kept (three of them at the beat_clk
branch); 685 delay cells went in and 273 endpoints, the stream inputs among
them, kept none, since every place took setup under its floor. Before the
clock ECO the stream window could not hold at both corners, and the
corrected estimates now say so instead of trading hold for setup.
