Top: the current flow routed, streamed and signed off
=====================================================

The top was rebuilt in the flow's base variant from the floorplan with the
flow of commit f8a98bb (the new supply grid of `gla_top_grid`_, the tree
hook of commit f551aee, the post-route hook, chains stitched partitions
first, and the detour fix below), at eight threads, then put through the threshold-swap ECO (variant ``eco``) and
a full ``signoff run signoff/gla_top.toml -j 14 --record`` (signoff 1.6d).
Every figure below is from these runs, in build folders only; the tool lines
are quoted from their logs and reports.

One failure on the way
----------------------

The placement stage stopped in the slew repair::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'detour_place_21/A' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net net10997

With the chains stitched partitions first, global placement put the driver
of net10997 north of the gate with loads on both sides, so the net drove
two detour buffers at the gate's corners, which the detour step had marked
dont_touch to keep them from the tree stage's buffer removal; the repair
then wanted a buffer ahead of them. The marks now go on in the tree stage's
first hook (``detour_protect`` in flow/gla_top/cts_prepare.tcl) and come off
before global routing as before; the placement-stage repair sees unmarked
detour buffers. The stage then passed (24 detour buffers for 12 nets, 922
repair buffers, 526 slew misses found and mended).

Stages
------

============================ ============ ============ ======== ===================================
stage (elapsed)              setup (ps)   hold (ps)    overflow note
============================ ============ ============ ======== ===================================
detailed placement (7 min)   -63.1        n/a          n/a      24,036 instances, ideal clocks
clock tree (10 min)          -34.7        -39.5        n/a      712 hold buffers; 13 leaf delay buffers
global route (24 min)        -20.8        -19.2        0        904 hold buffers; no slew miss left
detailed route (110 min)     n/a          n/a          n/a      0 violations, 23.1 GB peak
final report                 -76.6        -45.5        n/a      6_finish.rpt, with the SPEF
threshold-swap ECO           -36.2        -43.6        n/a      234 cells swapped
============================ ============ ============ ======== ===================================

The tree hook's port register step moved u_output.out_last and out_valid
from 132.6 and 132.4 ps off the mean to 112.7 and 113.8 ps (FLW-1010), both
on the east leaf. The final report's worst setup path is an output,
u_output.out_data[200] to its pin: 526 ps of wire and repeaters from the
centre column to the east edge, behind a leaf that the early-leaf step had
delayed by one buffer. The worst hold path at every stage is a stream
input, in_data to u_input.pin_data.

Sign-off
--------

``signoff run signoff/gla_top.toml -j 14 --record``, out folder
``build/signoff/s9-top-full`` (build folder only), on the ECO database.
Passed: lock, size, design, placement, crossings (8 of 8), structure, equiv
and rtl on their items, parasitics, corners, grid, constrained, exceptions,
sdc, bench (16 runs), coverage, macros, gatesim (24 of 24), power, mutants,
routing, lvs, ir on its items, and drc (``PASS  drc  3 of 3 items passed,
6198 s`` on 456 of the die's 2,278 windows; 435,999 markers in the 18
rules that sign-off does not judge, against 245,918 before, most of them
V7.M8.AUX.2 at the M7 to M8 supply vias, which the denser M8 multiplies). The run
wrote 14 figures to runs/signoff.csv (cell area 2,859.8 um2, power
317.6 mW, setup -36.2 ps, hold -29.9 ps) and ended::

    SIGNOFF FAIL gla_top (not signed off): 21 passed; failed: equiv, rtl, structure, ir, record; open: slack, clocks, electrical, levels

Structure, equiv, rtl, ir and record failed only on their pending rows::

    FAIL  structure    7 of 8 items passed, 63 s
            fail pending/*: nothing fails under the pending row gla_top:structure: remove the row
    FAIL  ir           2 of 3 items passed, 1631 s
            fail pending/*: nothing fails under the pending row gla_top:ir: remove the row

(record: the row had waited for this first recorded run.) So the chain
order (partitions first, as the RTL wires them) and the renamed chain end
cleared the two drivers on scan_out[0] to [3] and the
four macro inputs u_lane0/scan_in[0] to [3] of the earlier run, and the
grid cleared the static drop: 1.36% on VDD and 1.06% on VSS (ir/VDD.log and
VSS.log), the probe's figures; the worst partition node is u_lane0 at
0.690482 V. The five rows are removed, with scan-top (below). Open:

============ =================================================================== ==============================
check        tool's line (shortened)                                             cause
============ =================================================================== ==============================
slack        setup/func/SS -36.2 ps, u_gate/feed_ready to u_feed.feed_data[57],   gate's clock-to-output (755 ps
             14 of 6,816 endpoints                                               in its view) and 474 ps of the
                                                                                 top's enable tree
slack        hold/func/FF -29.9 ps, u_output.buffer_0_data[65] to out_data[65],   launch on the gated branch at
             400 of 6,775 endpoints (SS -26.3 ps, 22; TT -26.8 ps, 257)           514 ps, capture on a register
                                                                                 leaf at 622 ps (FF)
clocks       port_skew/func/SS 137.3 ps (at most 55.5), u_output.write_select[1]  edge leaves
             at 1.011 ns against a mean of 0.8735 ns, 24 of 547 port registers
clocks       slew/func/TT 89.6 ps (at most 60), u_input.descriptor_last/CLK,      input stage's gated branch
             5 of 3,117 pins
electrical   slew/func/SS 8 pins over, worst wire11747/A 0.400 ns (at most 0.32)  long repeated wires
============ =================================================================== ==============================

The top passes no timing check yet, and the threshold swaps took setup from
-76.6 to -36.2 ps but left hold where it was. The bench's runs took 48 s
together (note of the bench check), against under 40 s. The mutants check
passed with the survivors already argued in runs, bench_and_mutants.

Scan and floorplan
------------------

``make scan-gla_top`` on the routed ECO netlist, through both partitions'
routed netlists::

    SCAN PASS: 5 chains, 14836 shift cycles

``make check-floorplan-gla_top ODB=<eco>/6_final.odb``: every item passes
but the spare share (``FAIL  103 spare groups, 5.66% of the cell area, about
2% asked``, with no site farther than 30 um from a group); SLVT 10.8% of
16,647 cells; channels 8.75 to 11.80 um; five chains hold all 3,107 scan
flops.

Flat timing
-----------

``make flat-timing FLAT_RUNS=<links to the partitions' recorded runs and this
run>``:

============ ============ ============ =============================================
case         setup (ps)   hold (ps)    worst
============ ============ ============ =============================================
slow, func   -30.6        -26.3        in_data[168] to u_input.pin_data (setup), output queue (hold)
slow, shift  +630.5       -26.3        output queue (hold)
fast, func   +136.6       -29.9        output queue (hold)
fast, shift  +855.6       -29.9        output queue (hold)
============ ============ ============ =============================================

Every case also failed the annotation (``2019 drivers bare``): the nets
that cross a partition's edge, whose two parts OpenSTA keeps apart. The
hold misses are the top's own, as in its sign-off run.

Scratch run s12: a spine for the east port leaf, fed after global routing
------------------------------------------------------------------------

The port skew misses come from the register tree's leaves at the die's
edges. Run s12 took this run's placement, built the tree with the leaf
spine of run s9d (repeaters from a tap on the register tree's root chain to
the late port leaf; hook kept in the build folder only) and, after global
routing, moved the spine's feed along the root chain on the router's
parasitics. At the tree stage the spine went to the east leaf
(clknet_leaf_47_clk_regs, 15 flops, 149.4 ps off the median flop) and left
it 46.6 ps off (FLW-1031; the line gives the size of the offset, not its
side). At the global-route estimate the leaf was early::

    [INFO FLW-1050] 1 spine leaves, root chain of 20 nets from 20.2 to 300.1 ps fast
    [INFO FLW-1051] clknet_leaf_47_clk_regs: -55.4 / -98.9 ps off the median, fed from clk_regs (300.1 ps for 340.7): -41.0 / -72.9
    [INFO FLW-1052] clknet_leaf_47_clk_regs: no later chain net nearer

The tree stage had fed the spine from a chain net at about 285 ps (fast, at
this estimate). Fed from the latest net of the chain (the register tree's
root, 300.1 ps), the spine still brought the leaf 41 ps (fast) and 73 ps
(slow) before the median, and the chain has no later tap. The tree stage
chose the feed on the placement estimate (``set_wire_rc -clock -layer M5``),
on which the spine came out slower than on the router's parasitics. The stage then
stopped in the estimate after the incremental route (``[ERROR EST-0104]
inconsistent parasitics state``), so s12 has no global-route database. What it shows:
a spine to an edge leaf needs delay at its end, sized on the router's
parasitics (a few delay buffers at the leaf's root, placed and routed
incrementally), not a later feed. Not yet tried.

.. _gla_top_grid: gla_top_grid.rst
