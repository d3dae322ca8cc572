Partition port budgets
======================

The lane and the gate are hardened alone, so each gets input and output
delays that stand for the rest of the path at the top. The budgets below are
derived from the top's budgets and from the top floorplan (see the floorplan
notes). The constraint files are ``constraints/LEVEL_MODE.sdc``, one for each
level and mode.

Functional mode
---------------

Every signal between partitions, and between a partition and the top's own
logic, runs from a flop in one block, through the block's output logic,
across the top and through the receiving block's input logic to a flop. With
the 1111 ps clock and 33 ps of setup uncertainty, 1078 ps are left for that
whole path. We split it three ways:

============================ ======== ===================================
part                         budget   covers
============================ ======== ===================================
driving block                431 ps   clock to output pin (40%)
top wiring                   216 ps   channel route and repeaters (20%)
receiving block              431 ps   input pin to flop, with setup (40%)
============================ ======== ===================================

The top wiring share comes from the floorplan. The longest partition-to-
partition routes are the operand buses of the lanes in the far row, which
leave the gate's logic face, run along the centre column and cross a channel
of about 12 um, and the result buses to the output merge south of the gate.
Both stay below about 300 um. We take buffered M4 to M7 wire at the slow
corner as about 0.5 ps/um plus two repeaters, which is an estimate until the
top is routed.

Each block therefore sees its neighbours as 1111 - 431 - 33 = 647 ps:

======== ============================================================ ===========
level    ports                                                        delay
======== ============================================================ ===========
lane     inputs ``op_*``, ``step_*``, ``res_ready``, ``scan_in``      647 ps in
lane     outputs ``op_ready``, ``step_kfree``, ``step_done``,          647 ps out
         ``res_*``, ``scan_out``
gate     inputs ``feed_*``, ``laneN_op_ready``, ``half_free``,         647 ps in
         ``kfree``, ``scan_in``
gate     outputs ``feed_ready``, ``laneN_op_*``, ``sub_ready``,        647 ps out
         ``scan_out``
======== ============================================================ ===========

Minimum delays are 0 ps on every port, so hold is checked against a
neighbour that launches at the mean clock arrival. All delays count from that
arrival (``at_mean_arrival clk``), so they stay right once the tree is built.

Note that an input of a partition must never reach one of its outputs
without a flop between them, because 647 ps in and 647 ps out leave no time
for the path inside. A ready signal that must answer a valid in the same
cycle is therefore computed from flops in the receiving block.

The top's own ports carry the customer budgets unchanged: 722 ps on the input
stream in both directions, 500 ps on the output stream data and 445 ps on
``out_ready``, and 4 ns each way on the register port against ``reg_clk``.
The input stream leaves 1111 - 722 = 389 ps, less the uncertainty, which
only a flop next to the pin can meet.

Shift mode
----------

Both clocks run at 10 ns. Every data and scan port of every level has 4 ns
of input and output delay, which leaves more than 5.9 ns inside each block.
Chains stay in one clock domain, so no path crosses between clocks in shift.

Resets and crossings
--------------------

``rst_n`` and ``reg_rst_n`` are bounded by ``set_max_delay 1111`` from the
port, with the clock latency ignored, and their hold and removal checks are
dropped because every release is synchronized. The ``clk`` and ``reg_clk``
crossings at the top are bounded the same way in both directions (one core
cycle, the shorter period), and their hold checks are dropped because the
clocks are asynchronous. No clock groups or other false paths are used.

Boundary conditions
-------------------

Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output drives
10 fF. Derates are 5% early and late on cells and nets, and 10% on the
SRAM's cells, since the SRAM has only a typical view. Figures that depend on
the SRAM are therefore estimates. The partitions' timing views for the top
are written from the same constraints with the driving cell removed, one
corner in each session.
