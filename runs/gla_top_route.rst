Top placement, clock tree and routing
=====================================

The top was taken again from synthesis at full size, with the lane's
placed views of the single-pin-layer lane and the gate's placed views from
the first top run, in a work folder of its own with the Makefile's ORFS
command line and four threads. The gate's routed views did not exist within
the run's time, so every timing figure below rests on placed views and is an
estimate.

.. image:: gla_top_route.png

The database after the clock tree. Grey: partitions. Blue: cells. Red: spare
groups. Orange: pins.

Placement
---------

The flops at the stream pins are now placed at their pins and held through
global placement (``flow/gla_top/port_stages.tcl``), the stream pins take
40 um at mid height, and the top is placed timing driven again::

    [INFO FLW-0987] Placed 272 cells at the west stream pins and 516 at the east
    [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
    [INFO GPL-0056] Minimum observed routing congestion: 1.1597

With ``scan_en`` timed from the clock edge the timing-driven rebuffering no
longer stops (RSZ-2008 in the first run). The spare script now measures
coverage from the groups as placed and added two groups at the top::

    [INFO FLW-0923] Adding 2 spare groups where sites were farther than 30 um from a placed group
    [INFO FLW-0921] Placed 100 spare groups, 148.7 um2, 17.16% of the cell area

``make check-floorplan-gla_top`` on the placed database passes, with 0 of
3,489,721 sites farther than 30 um from a group and the spares at 14.69% of
the placed cell area. The 2% share is not met at the top, and cannot be met
together with full coverage there.

Partition views
---------------

The lane's placed view, written with an ideal clock, still carries a clock
tree path of 5,804.6 ps (slow) and 1,649.4 ps (fast) on ``clk``, which is
the unbuilt clock net, and 2,680.6 fF (slow) of pin load. The path was taken
out of the copy used here, as in the first top run. The pin load stays.

Clock tree
----------

The tree builder puts every partition clock pin and clock gate on a macro
tree and delays the register tree to them. In a trial on the first top
run's placed database and views, the lanes' placed clock pins (2.7 pF each,
four to a macro-tree leaf) made it delay every register by over 6 ns::

    [INFO CTS-0036]  inserted 1607 delay buffers
    [INFO FLW-0992] Top registers at 6444.1 ps, balance target 6731.4 ps

``flow/gla_top/cts_prepare.tcl`` now reads each view. A view whose clock pin
carries more than 100 fF has no tree yet, and its pin is taken off the net
while the tree is built. ``flow/gla_top/cts_finish.tcl`` hangs such a pin on
the register tree through a BUFx24 of its own, balances the register tree,
each clock gate and each partition at the fast corner with buffers at the
root of the early branches, and then runs the common repair. A partition
whose view has a tree stays on the tool's macro tree, and its clock tree
path counts in the balance.

Each form tried in this run ran out of buffers in hold repair at the fast corner:

================================ ================================= ==============================
form                             balance                           hold repair
================================ ================================= ==============================
pins on the clock root,          all at 1,372 to 1,415 ps (slow)   RSZ-0060 at 3,995 buffers,
balanced at the slow corner                                        -224 ps at ``u_lane0/res_ready``
pins on the clock root,          all at 923 to 941 ps (fast)       RSZ-0060 at 4,002 buffers,
balanced at the fast corner                                        -203 ps at ``u_input.pin_data``
pins on the register tree,       top branches 455 to 462 ps, gate  RSZ-0060 at 3,926 buffers,
each branch balanced (fast)      472 ps, lanes 790 to 808 ps       -404 ps at ``u_lane0/res_ready``
================================ ================================= ==============================

The lanes stay late because their placed view puts 3.1 pF (fast) of pin
load behind one buffer. The hold misses are on paths into the lanes, and
they come from that view rather than from the top. The hook catches the
repair's RSZ-0060 so that the run can go on, and the misses stand below.

Setup repair after the tree stopped at -534.9 ps on
``u_reg_port.request$_SDFF_PN0_/SI``, a shift path into the register clock
domain, after resizing 5,854 cells.

Global routing
--------------

Global routing was run without the stage's own repair, to save time, and it
did not converge. After the 30 extra iterations the router dropped a clock
net's non-default rule and started 30 more::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_output.skid_clk

The router's congestion reports give:

============== ================== ==============
iteration      congested gcells   total overflow
============== ================== ==============
5              12,413             70,209
10             5,044              62,433
15             3,984              5,639
20             5,040              16,512
25             5,021              7,056
second 10      3,879              61,566
second 15      4,401              5,907
second 20      3,177              6,114
============== ================== ==============

Four fifths of the congested gcells of iteration 25 lie in the column channel
between the gate and the east lanes, at x = 400 to 450 um and y = 125 to
250 um. The operand buses of lanes 1 and 3 leave the gate's east face there,
the result buses of those lanes enter it, and the merged output turns east
into the middle channel. The first cells on the result buses of lanes 1 and
3 stand in that channel (median x = 424 and 419 um), and those of lanes 0
and 2 north and south of the gate (median x = 274 um), so the merge and its
256-bit output sit east of the gate and the buses of lanes 0 and 2 come round
it. The merge is planned south of the gate, and placing it there is the next
step.

What was not done
-----------------

- Detailed routing, the final report, the GDS and the DRC count were not
  reached, and neither were setup and hold after routing.
- The run was stopped at iteration 22 of the second round of extra
  global-routing iterations, so there are no timing figures after global
  routing.
- A second global route with the layer adjustment of M3 to M7 lowered to
  0.10 was started in a copy and stopped. Its resource table showed the
  stock derating, so the setting had not taken effect.
- The shift mode, the static drop and the floorplan check after the tree
  were not run.

Results
-------

==================================== ===================== =====================
figure                               first top placement   this run
==================================== ===================== =====================
worst setup slack at placement (WC)  -598.0 ps             -97.3 ps
total negative slack at placement    -164,589 ps           -348.8 ps
cells (taps and partitions excluded) 9,087                 8,150
SLVT share                           10.2%                 6.1%
spare groups                         100, 10.4%            100, 14.7%
sites beyond 30 um of a spare group  254                   0
timing-driven placement              RSZ-2008              completes
worst setup after the tree (WC)      not run               -534.9 ps
worst hold after the tree (BC)       not run               -403.7 ps (lanes)
global-route overflow                not run               6,114, not converged
==================================== ===================== =====================

The placement figures are with placement parasitics and ideal clocks. The
cell count differs partly because the lane's views changed between the runs.
