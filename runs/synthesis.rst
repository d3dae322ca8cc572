First synthesis of the partitions
=================================

The first synthesis of the real RTL of each partition, at the slow corner
with LVT, RVT and SLVT allowed, no adder map and ABC's speed script
(``make synth-gla_lane``, ``make synth-gla_gate``). The top has not been
synthesized yet, because it reads the partitions' placed views.

======== ============ ============ ========= ========= ======= =========== ======
level    cells, plan  cells        flops     clock     SRAMs   area (um2)  SLVT
                                             gates
======== ============ ============ ========= ========= ======= =========== ======
lane     23,000       54,131       10,418    252       7       17,087      10.4%
gate     19,000       44,559       8,068     25        6       13,945      11.2%
======== ============ ============ ========= ========= ======= =========== ======

The areas include the SRAMs (1,404.5 um2 each), so the lane's logic is
7,256 um2 and the gate's 5,518 um2, about 0.13 um2 a cell.

The lane came out at 2.4 times and the gate at 2.3 times the planned cell
count. The yosys report shows why: about a fifth of the cells are flops
(the operand and scale register files, the A row and the gather buffers in
the lane, the transpose register and raw-key scales in the gate), and the
rest is mostly small XOR, AND and OR cells from the multipliers and adder
trees. The area per cell is close to the plan's 0.15 um2, so the plan's
count, not its area per cell, was off. As the plan asks, the sizes are
corrected and the function is kept: both outlines are computed from these
netlists at the utilization targets (see the floorplan notes).

The first lane synthesis, from an earlier state of its RTL, had 55,388 cells
and 17,218 um2. The gate needed ``SYNTH_MEMORY_MAX_BITS`` raised to 16,384,
since its largest register array (11,776 bits) is flops by design and
ORFS stops at 4,096 bits.

Not checked here: equivalence, and whether the flop count is what the RTL
owners expect.

Lane after the timing rework
----------------------------

The state pass with two multipliers and two adders, the shortened
accumulator, dot-array and sequencer paths and the operand queue change give
60,934 cells and 17,975 um2 for the lane (flow synthesis of commit 761b716):

================== ============ ============
gla_lane           before       after
================== ============ ============
cells              54,131       60,934
cell area          17,087 um2   17,975 um2
================== ============ ============

The outline follows it at 52% (230.46 x 154.01 um die).
