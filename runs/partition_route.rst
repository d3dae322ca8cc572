Partition routing
=================

The first routing of ``gla_lane`` and ``gla_gate`` on their final RTL, scan
netlists and clock trees (runs, partition_clock_tree), six threads each,
side by side.

Global routing
--------------

Both routed with no overflow, and timing repair at the router's parasitics
left setup met and hold met at both corners::

    gla_lane  [INFO GRT-0018] Total wirelength: 651315 um
              worst slack max 4.09
              [INFO RSZ-0046] Found 121 endpoints with hold violations.
              [INFO RSZ-0032] Inserted 125 hold buffers.
    gla_gate  [INFO GRT-0018] Total wirelength: 428257 um
              worst slack max 20.00
              [INFO RSZ-0046] Found 399 endpoints with hold violations.
              [INFO RSZ-0032] Inserted 1050 hold buffers.

=============== ========== ========== ========== ==========
level           M2 usage   M3 usage   M4 usage   overflow
=============== ========== ========== ========== ==========
gla_lane        37.8%      31.1%      27.2%      0
gla_gate        31.4%      34.5%      25.2%      0
=============== ========== ========== ========== ==========

The gate's second build, with the chains ordered by clock branch, used
24.5% of all routing resources against 27.6% at its first.

Detailed routing
----------------

Detailed routing is slow on both. The first optimization pass ended with
25,229 markers on the lane (about 80 minutes) and 19,345 on the gate
(about 45 minutes), while both shared the machine with the top's flow::

    [INFO DRT-0199]   Number of violations = 25229.
    [INFO DRT-0195] Start 1st optimization iteration.

The gate's run went on alone and converged: 2,912 markers after the
second pass, 2,275 after the third and 57 after the fourth::

    [INFO DRT-0199]   Number of violations = 2912.
    [INFO DRT-0199]   Number of violations = 2275.
    [INFO DRT-0199]   Number of violations = 57.

It ended clean after its seventh pass (``Number of violations = 0``,
``Complete detail routing``), and the flow finished the gate with fill, its
final report and the GDS. The final report, with the flow's own extraction
read once for both corners, gives::

    worst slack max 32.03
    hold violation count 8        (worst -4.19 ps)

The floorplan and scan-chain check passes on ``6_final.odb`` (utilization
54.1%, SLVT 4.2% of 46,915 cells, spares 1.84% of the cell area with every
site covered, four chains holding all 8,545 scan flops). The gate's sign-off
run, its routed views and its scan shift simulation are not run yet.

The lane's run was stopped in its second pass (18,748 markers at 30%),
because it could not end within the session, so that the gate and the top
could use its threads. Its global route (``5_1_grt.odb``) is kept, and the
next run restarts there. Not yet done: the cause of the first passes' markers has not been read
from the router's report (the SRAM pin channels and the dense M2 of the
dot-product array are the first suspects), and neither partition has views
from a routed database or a sign-off run in this session.

Second routing, after the naming fix
------------------------------------

Both partitions were taken again from synthesis once the RTL kept its
register names through synthesis (the gate's ring and the lane's dot-array
pipeline, runs gla_gate_signoff), with a hold margin of 10 ps and global
routing keeping more of M2 and M3 free (``flow/grt_layers.tcl``, 0.55 and
0.40 in place of the platform's 0.25). The gate ran with four threads and
the lane with eight, side by side with the top's run.

=============== ================ ================ ================ ================
figure          gla_lane before  gla_lane now     gla_gate before  gla_gate now
=============== ================ ================ ================ ================
cells, area     60,934, 17,975   61,523, 18,031   40,631, 13,945   40,427, 13,579
tree setup/hold +24.3 / +5.0     +65.4 / +10.0    +6.5 / +5.0      +10.3 / +10.0
hold buffers    2,843            2,436            not recorded     3,539
GRT setup       +4.1             +13.0            +20.0            +3.5
M2 demand       37.8%            46.8%            31.4%            38.5%
overflow        0                0                0                0
DRT first pass  25,229           19,999           19,345           15,005
=============== ================ ================ ================ ================

Cell areas are the synthesis figures in um2 and setup and hold are in ps.
The gate's detailed route converged in seven passes, as before, with fewer
markers on the way::

    [INFO DRT-0199]   Number of violations = 15005.
    [INFO DRT-0199]   Number of violations = 1871.
    [INFO DRT-0199]   Number of violations = 1338.
    [INFO DRT-0199]   Number of violations = 49.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

With four threads beside the lane's router it took about 2 hours 20 minutes.
The flow's final report gives +2.6 ps setup and 2 hold misses (SPEF read
once for both corners), and sign-off's figures are in runs,
gla_gate_signoff. Setup came out about 1 ps below the global route's
estimate, where the first build gained 12 ps.
The M2 usage is of a smaller resource now, since the adjustment holds back
more of it; the demand on M2 fell from 141,617 to 95,917 on the gate.

The lane's detailed route was killed by the kernel in its second pass (14,377
markers at 30%), when the lane's router (26.5 GB at eight threads), the
gate's (16 GB) and the top's (11.5 GB) ran out of the machine's 47 GB::

    Out of memory: Killed process 12983 (openroad.bin) total-vm:26792168kB
    Command terminated by signal 9

The lane's router needs about 27 GB at eight threads in its second pass, so
at most one smaller router can run beside it. It was restarted from its
global route with eight threads.

Third routing: state machines kept, slew margin
-----------------------------------------------

Both partitions were taken again from synthesis with ``synth -nofsm`` and a
20% slew margin for repair (commit cc5948f), the lane at eight threads and
the gate at four, side by side, with the gate's processes first in line for
the kernel's memory killer. Detailed routing took 2 h 56 min on the lane (peak
27.5 GB) and 2 h 38 min on the gate (peak 18.5 GB), both to zero markers.

========================== ======================== ========================
step                       gla_lane                 gla_gate
========================== ======================== ========================
synthesis                  61,559 cells, 18,034 um2 40,302 cells, 13,562 um2
clock tree (setup, hold)   +21.3 ps, +10.0 ps       +3.8 ps, +10.0 ps
global route               -33.7 ps (1 endpoint),   +0.25 ps, hold -3.2 ps,
                           no overflow              no overflow
detailed route markers     19,917, 2,397, 1,490,    14,664, 1,791, 1,226,
                           44, 2, 2, 0              43, 8, 8, 0
final (flow report)        -9.0 ps (3 endpoints),   +0.34 ps, no slew miss
                           1 hold, 9 slew misses
threshold ECO              91 swaps: +25.9 ps,      12 swaps: +7.9 ps,
                           +3.8 ps hold, 1 slew     -4.8 ps hold
                           miss (328 ps)
========================== ======================== ========================

The lane's one global-route miss is ``u_query_tile.u_macro/addr_in[1]``: the
SRAM's clock pin sits at the far end of its 84 um pin channel from the
logic, 204 ps of wire after its last buffer (510 ps slew), so hold repair
put 11 buffers on the address path, and the longest path through them then
missed setup by 33.7 ps. The ECO's faster flavours on that path closed it
without touching the hold buffers, which the ECO now leaves alone when a
swap would take hold below its floor.

Both ECO databases pass the floorplan and chain check: lane 52.0%, aspect
1.4964, SLVT 8.7% of 70,225 cells, 141 spare groups (1.98%) covering every
site, 4 chains holding all 11,686 scan flops; gate 54.1%, 1.0000, SLVT 3.7%
of 46,829 cells, 84 spare groups (1.85%), 4 chains holding all 8,539 scan
flops.

.. image:: gla_lane_route.png

*gla_lane after routing and fill (ECO database): the SRAM band of seven
macros south with their pin channels, the logic north, spare groups in
red.*

Lane sign-off on the ECO database
---------------------------------

``signoff run signoff/gla_lane.toml -j 12 --record`` on the lane's ECO
database (figures in ``runs/signoff.csv``), the lane's first full sign-off
run, took 24 minutes::

    FAIL  electrical   11 of 13 items passed
      fail slew/func/SS: 1 pins over; worst wire12937/A 0.3282 ns (at most 0.32)
      fail slew/shift/SS: 1 pins over; worst wire12937/A 0.3282 ns (at most 0.32)
    PASS  slack        39 of 39 items passed
    PASS  rtl          6 of 6 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  drc          3 of 3 items passed
    figures: synth_cells=61552 cell_area_um2=10778 power_mw=66.908 setup_slack_ns=0.025893 hold_slack_ns=0.003782
    SIGNOFF FAIL gla_lane (not signed off): 26 passed; failed: electrical

Setup (+25.9 ps) and hold (+3.8 ps) are met at every corner and mode, the
rtl check passes with state machines kept as written, and DRC, LVS,
equivalence, crossings, clocks, IR drop, routing, bench, coverage and
mutants pass. The one slew miss is a repair buffer's input on a long wire,
8.2 ps over the limit after the ECO gave its driver the fastest flavour; it
needs a larger driver or a split, which takes routing. The scan shift
simulation passes through all four chains of the routed netlist (3,178 shift
cycles, no error).
