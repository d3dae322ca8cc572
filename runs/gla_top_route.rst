Top placement, clock tree and routing
=====================================

The top was taken again from its floorplan at full size, in a work folder of
its own with the Makefile's ORFS command line and four threads. The previous
top run's synthesis was reused, since the top's RTL and constraints had not
changed. The gate enters with the views of its routed database. The lane
enters with the views of its clock-tree database (tree built, placement
parasitics), because its detailed routing had not ended within the run. Every
top timing figure below therefore rests partly on an estimate.

.. image:: gla_top_route.png

Grey: partitions. Blue: cells. Red: spare groups. Orange: pins.

Diagnosis
---------

The previous run's global route ended at an overflow of 6,114, four fifths of
it in the column channel east of the gate, where the output merge had been
placed. Two findings explain why the channels fill so quickly.

The global router takes every partition as blocked on all layers, M7 too.
After a global route of the placed top, its gcell grid reads full usage over
the partitions and free tracks beside them (capacity and usage per gcell on
M7)::

    over u_gate   9.0/9.0 9.0/9.0 9.0/9.0 9.0/9.0 8.0/8.0 9.0/9.0
    over u_lane3  9.0/9.0 9.0/9.0 9.0/9.0 9.0/9.0 9.0/9.0 8.0/8.0
    south of gate 9.0/2.0 9.0/2.0 9.0/2.0 9.0/2.0 8.0/2.0 9.0/2.0

The grid stayed full in a scratch session after the abstracts' obstructions
and the top's supply wires had been deleted, so the block comes from the
partitions themselves. No top wire crosses a partition, and every wire between
the north and south halves of the die uses a column or edge channel. Each of
the four mouths where a column channel meets an open end of the centre column
already carries the 256 result wires of the lane beside it.

The platform's layer adjustment is set at the floorplan. ``floorplan.tcl``
sources ``FASTROUTE_TCL`` (the platform's sets 0.25 on M2 to M7) and the
database keeps the value for each layer, while ``global_route.tcl`` never
reads that variable again. The previous run's lower value did not change the
resource table, and how it had been given was not traced. (A hook sourced
before global routing does take effect: the partitions' runs of this session
set M2 and M3 that way and their resource tables changed.)

Fix
---

- ``flow/gla_top/merge_place.tcl`` finds the merge by connectivity (every cell
  between the 1,024 result pins and the first flops, and the skid flops) and
  places it before the first global placement. The cells that read lanes 0
  and 1 go north of the gate, the rest of each bit south of it, and the output
  multiplexer with its skid flop and skid gate in the east edge channel.
  ``flow/gla_top/port_release.tcl`` frees them before repair. The floorplan
  notes (Top) give the arrangement.
- ``flow/gla_top/fastroute.tcl`` keeps 0.25 on M2 and sets 0.15 on M3 to M7,
  read at the floorplan through ``FASTROUTE_TCL``.
- The placer's routability mode is off at the top (``GPL_ROUTABILITY_DRIVEN
  = 0``). Its estimate also takes the partitions as blocked and read 74% of
  the tiles as overflowed (``GPL-0042``), so inflation could not help.

Four forms failed on the way. A region fence for the merge stopped the first
global placement, because the placer counts all partitions as fixed area
inside the region::

    [INFO GPL-0017] Fixed instances area:       168821.004 um^2
    [INFO GPL-0019] Utilization:                    -0.198 %
    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

Global routes of the placed top, stopped after ten extra iterations, then
judged the arrangements:

================================================ ================ ===========================
merge                                            overflow, iter. 10 where
================================================ ================ ===========================
whole merge south of the gate                    20,246           over the gate, east channel
north half split off, spread over the open ends  11,756           187 nets straight over the gate
each half in columns next to its channel         5,550            east channel's lower mouth
as above, output stage in the east edge channel  2,093, then 0    a few nets over partitions
================================================ ================ ===========================

At the lower mouth of the east channel, lane 3's results, the merged output
and half of the joining wires met, so the output stage moved to the east edge
channel. Its first form left the gate between the skid flop and the output
multiplexer free, and global placement did not converge (its wirelength grew
sevenfold after 3,000 iterations), so that gate now moves with them.

Placement
---------

::

    [INFO FLW-0971] Placed 512 merge cells north of u_gate, 1024 south of it and 768 at the east edge
    [INFO FLW-0987] Placed 272 cells at the west stream pins and 516 at the east
    [INFO FLW-0988] Released 788 cells at the stream pins and 2304 merge cells

Setup at the slow corner with placement parasitics and ideal clocks is
-361.5 ps (TNS -92,612 ps). The worst paths run from the merge's select
(``u_output.head[0]``) through both halves of a bit to ``out_data``. The
placement estimate draws each net straight across the partitions, where no
buffer can stand, and the repair puts a single buffer at each end of such a
span::

    wire9799/Y (BUFx16f_ASAP7_75t_R)   198.8 ps
    wire9798/Y (BUFx16f_ASAP7_75t_R)   168.0 ps

These spans are routed through the channels, where the repair after global
routing can buffer them, so the placement figure overstates them. The target
of 5% of the period was not met at placement. The other groups were within
6 ps (``scan_en`` to the register port, -5.4 ps, and ``scan_out[4]``,
-3.9 ps).

A global route of the placed top, without the clock tree, ended with no
overflow after 14 extra iterations in 1 min 5 s.

Clock tree
----------

Both partitions' views carry a built tree, so no clock pin was detached and
all five stay on the tool's macro tree::

    [INFO FLW-0990] gla_lane view gives a fast-corner clock tree path of 313.1 ps
    [INFO FLW-0990] gla_gate view gives a fast-corner clock tree path of 143.6 ps
    [INFO FLW-0996] 0 partition clock pins kept out of the tree builder
    [INFO FLW-0993] u_lane1 clock pin at 397.4 ps fast, 667.2 ps slow
    [INFO FLW-0993] u_gate clock pin at 622.2 ps fast, 1080.0 ps slow
    [INFO FLW-0994] Top registers at 766.1 ps fast, 58 clock buffers added

Every branch ended between 760.8 and 771.9 ps at the fast corner. Hold repair
did not run out of buffers (no ``RSZ-0060``) and inserted 320, with 374
endpoints found and ``RSZ-0064`` left. The balance holds at the fast corner
only. After global routing, the top's registers see up to 1,361 ps at the
slow corner, while lane 1's pin sees 689 ps and its view adds a clock tree
path of 451 to 731 ps there. The global-route report gives a setup skew of
696 ps between the pin and the registers.

Global route
------------

::

    [INFO GRT-0053] Routing resources analysis:
    M3         Vertical      2456057       1977698          19.48%
    M4         Horizontal    2018059       1672972          17.10%
    M7         Vertical      1347335       1041963          22.66%
    [INFO GRT-0096] Final congestion report:
    Total          8938039        918257           10.27%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 547860 um

The previous run read 25.57%, 25.69% and 31.99% on those layers. The route
converged after 14 extra iterations, and the incremental routes after the
stage's repair added no overflow. Its repair took 869 s, inserted 88 buffers
and 153 hold buffers, and ended with ``RSZ-0062`` and ``RSZ-0064``.

Timing after global route, with global-route parasitics and the propagated
tree, each corner reported in one session with both loaded:

====================== ============ ============ ============ ============
corner                 setup WNS    setup TNS    hold WNS     hold TNS
====================== ============ ============ ============ ============
SS (WC)                -1,344.8 ps  -97,633 ps   -171.4 ps    -45,182 ps
FF (BC)                -792.4 ps    -17,519 ps   -130.4 ps    -34,355 ps
====================== ============ ============ ============ ============

542 endpoints miss setup at SS and 270 miss hold at each corner. The worst
paths at SS, grouped::

    -1344.8  scan_in[4] -> u_reg_port.request_wdata[21]$_DFF_P_/SI
     -852.0  scan_en -> u_reg_port.request_wdata[11]$_DFF_P_/SE      (all register-port flops)
     -196.1  scan_en -> u_lane1/scan_en
     -158.4  u_output.head[0]$_SDFF_PN0_/QN -> u_output.out_data[75]$_DFF_P_/D
     -149.2  u_gate/scan_out[3] -> scan_out[3]
     -144.8  u_lane0/res_data[189] -> u_output.out_data[189]$_DFF_P_/D

and the worst hold at FF::

     -130.4  in_data[97] -> u_input.pin_data[97]$_DFF_P_/D             (the input stream flops)

The first two rows are shift paths into the register clock, which the flow's
constraints time at the core clock. Their input is referenced to the core
registers' mean arrival (1.36 ns at SS) and the bound of one core cycle
leaves out the capture clock's latency, so the miss grows with the tree. The
previous run read -534.9 ps on the same path with a shorter tree. The merge
paths (``head`` and lane 0's results to ``out_data``) miss by up to 158 ps.
For bits 128 to 255, lane 0's result now crosses the north end, runs down the
east channel, under lane 3 and up the east edge channel.

The hold misses at the input stream come from the clock. The input delay
counts from the flop that the constraints took as the mean arrival when the
tree was built (``u_output.skid_data[46]``). At the fast corner that flop is
clocked at 854 ps and ``u_input.pin_data[97]`` at 982 ps, so the data of the
input port arrives 130 ps early. The balance was made with placement
estimates, and the clock wires to the west edge, routed around the
partitions, came out longer.

Detailed route and finish
-------------------------

Detailed routing started from the global route and reached its first
optimization pass. With four threads its memory rose from 4.3 GB to 11.5 GB
within two minutes, while the machine ran out of memory, and the route was
stopped::

    Elapsed time: 6:17.73[h:]min:sec. CPU time: user 1268.60 sys 73.19 (355%). Peak memory: 11474336KB.
    make[1]: *** [Makefile:553: do-5_2_route] Error 1

There is therefore no detailed route, DRC count, final report or GDS from
this run. The top's detailed route needs more than 10 GB at four threads and
must be given that memory, or fewer threads, in its next run.

The floorplan check on the global-route database
(``make check-floorplan-gla_top`` pointed at this run's folder) passes every
item but the spare share, as before::

    pass  aspect ratio 2.0000, target 2.0
    pass  5 hard keep-outs for 5 macros
    pass  SLVT 20.7% of 10912 cells, limit 32%
    FAIL  100 spare groups, 9.09% of the cell area, about 2% asked
    pass  0 of 3489721 placement sites farther than 30 um from a spare group centre
    pass  5 scan chains hold all 1660 scan flops, 5 expected

Results
-------

==================================== ===================== =====================
figure                               previous run          this run
==================================== ===================== =====================
lane views                           placed (no tree)      clock tree built
gate views                           placed (no tree)      routed
worst setup slack at placement (WC)  -97.3 ps              -361.5 ps
total negative slack at placement    -348.8 ps             -92,612 ps
cells (taps and partitions excluded) 8,150                 9,715
SLVT share at placement              6.1%                  7.0%
clock buffers added in the balance   not reported          58
hold repair after the tree           RSZ-0060 at 3,926     320 buffers, no RSZ-0060
global-route overflow                6,114, not converged  0
setup after global route, SS / FF    not run               -1,344.8 / -792.4 ps
register-to-register setup, SS       not run               -158.4 ps
hold after global route, SS / FF     not run               -171.4 / -130.4 ps
detailed route, DRC count, GDS       not reached           not reached
==================================== ===================== =====================

What failed or was not checked
------------------------------

- Placement timing is -361.5 ps against the target of about 5% of the
  period. The figure rests on straight-line wires over the partitions.
- After global routing, setup misses by 158 ps on the merge paths and by up
  to 1,345 ps on shift paths into the register clock. Hold misses by up to
  171 ps at the input stream flops.
- The clock tree was balanced at the fast corner with placement estimates.
  After global routing the input stage is clocked 128 ps after the
  reference flop at the fast corner, and at the slow corner the top's
  registers reach 1,361 ps against 1,140 to 1,420 ps at lane 1's flops.
- Detailed routing was stopped at 11.5 GB (see above). The DRC count, the
  final report, fill, the GDS and the setup and hold after detailed routing
  were not reached.
- The lane's views are those of its clock-tree database, and its routed
  views were not used.
- The shift mode, the static drop and the slew limits were not checked. The
  global-route report lists slew misses of up to 1,526 ps against 320 ps.
- The spare share stays at 9.09% of the cell area, against about 2%.
