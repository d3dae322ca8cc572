Partition clock trees and hold repair
=====================================

The first clock-tree runs of ``gla_gate`` and ``gla_lane``, on their placed
scan netlists (scan flops swapped in after the floorplan, chains stitched
after the first global placement). The flow's own steps are
``flow/cts_prepare.tcl`` and ``flow/cts_finish.tcl``: the clock wires are
estimated on M5, and once the tree is built the SDC is read again, so that
the port budgets count from the registers' mean arrival, and timing is
repaired at both corners.

SRAMs hung on the register tree
-------------------------------

The first version took the SRAM clock pins off the net before the tree was
built and hung each on the leaf of the register tree nearest to it, to keep
the SRAMs from the tree builder's macro tree. On the gate this stopped in
repair::

    [INFO FLW-0973] g_buffers\[0\].g_logs\[0\].u_logs.u_macro on clknet_leaf_64_clk_regs, nearest register 94.2 um away
    [INFO RSZ-0046] Found 9384 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 8965 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The SRAM clock pin sits at the south end of its pin edge, so the nearest
register is over 90 um away, and the unbuffered wire from the leaf made the
SRAM's clock arrive 237 ps after its registers' at the fast corner. Every
data and address pin then missed hold (``wd_in[33]``: -223 ps against a
50 ps hold time). We dropped the scheme. The SRAMs stay on the tree
builder's macro tree, which buffers the wire and clocks them early, and an
early SRAM clock only eases hold at its pins.

Hold margin
-----------

With the SRAMs back on the tool's tree the gate's repair still stopped at
the buffer limit (8,970 buffers). Before repair, at the fast corner, the
hold slack of the scan flops' pins fell as follows (ps):

========= ======= ========== ======== ======= =====
pin       < -40   -40 to -20 -20 to 0 0 to 20 > 20
========= ======= ========== ======== ======= =====
SI        119     522        915      5,748   1,241
D         7       157        258      1,645   6,310
SE        0       0          0        0       8,545
========= ======= ========== ======== ======= =====

A scan input follows the previous flop's QN with no logic between, so
most of them sit a few picoseconds above the hold time, and the flow's
margin of 20 ps put 7,300 of 9,000 in repair. We set the margin to 5 ps,
which covers the 4 to 6 ps by which hold inside a block reads worse in
flat timing than alone. The hold uncertainty of 8 ps stays in the SDC.

=================================== ============== ==============
gla_gate after the tree             margin 20 ps   margin 5 ps
=================================== ============== ==============
endpoints in hold repair            9,218          2,620
hold buffers                        8,970, stopped 4,529
worst setup slack (placement RC)    not reached    +10.5 ps
worst hold slack (placement RC)     not reached    +5.0 ps
=================================== ============== ==============

Chains by clock branch, and the lane
------------------------------------

The chains were ordered by location alone, so a link often joined flops on
differently gated branches of the tree, whose skew reaches about 300 ps
(``report_clock_skew`` on the gate: 449.5 ps at a port register against
179.3 ps at a clock gate). ``scripts/scan/stitch_scan.tcl`` now takes each
clock's flops one branch at a time (the net on their clock pins, behind its
clock gate), the branches in serpentine order of their centres::

    [INFO FLW-0963] clk: 11688 scan flops on 255 clock branches
    [INFO FLW-0965] Chain 0 (clk): 2922 flops, 9452 um between them

The chains are about twice as long in wire (9,452 um against 4,585 um for
chain 0), and the lane's hold repair fell by two thirds.

The first lane tree also missed setup on two clock-gate enables::

    u_operand_queue.u_head_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)  1274.76  1371.77  -97.01 (VIOLATED)

``op_valid`` reached the operand queue's clock-gate enables through three
gates, and a gate's clock arrives about 240 ps ahead of the registers' mean,
from which the 647 ps port budget counts. A free queue entry now loads the
bus whenever ``op_ready`` is high, so the enables come from flops, and a word
loaded without ``op_valid`` is never counted. The bench passes all twelve
runs with the change.

=================================== ================= =================
gla_lane after the tree             location order,   branch order,
                                    old queue         new queue
=================================== ================= =================
endpoints in hold repair            4,852             1,146
hold buffers                        8,726             2,843
worst setup slack (placement RC)    -103.4 ps         +24.3 ps
worst hold slack (placement RC)     +5.0 ps           +5.0 ps
=================================== ================= =================

The gate was built again with the branch order:

=================================== ================= =================
gla_gate after the tree             location order    branch order
=================================== ================= =================
endpoints in hold repair            2,620             1,136
hold buffers                        4,529             2,787
worst setup slack (placement RC)    +10.5 ps          +6.5 ps
worst hold slack (placement RC)     +5.0 ps           +5.0 ps
=================================== ================= =================
