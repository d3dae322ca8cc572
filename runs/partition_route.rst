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
