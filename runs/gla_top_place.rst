Top placement
=============

The top was taken through synthesis, floorplan and global and detailed
placement at full size, with the four lanes and the gate read as macros.
This was the first end-to-end run of the top's scripts. Every step below ran
in one clean work folder, with the same ORFS command line as the Makefile's
``place-gla_top`` and three threads::

    [INFO FLW-0962] Channels 11.838 um between columns, 8.837 um between rows
    [INFO FLW-0965] u_lane0 north west in MX, 149 pins to the gate
    [INFO FLW-0965] u_lane2 south west in R0, 149 pins to the gate
    [INFO FLW-0965] u_lane1 north east in R180, 149 pins to the gate
    [INFO FLW-0965] u_lane3 south east in MY, 153 pins to the gate
    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.
    [INFO FLW-0941] Constraints, macros and supplies pass

.. image:: gla_top_place.png

Grey: partitions. Blue: cells. Red: spare groups. Orange: pins.

Partition views
---------------

The views were written from the placed lane and gate, with placement
parasitics and without a clock tree. Such a view carries the delay of the
unbuilt clock net as its clock tree path (up to 6.7 ns on the gate at the
slow corner), and the top takes it off every capture at a partition pin. In
a trial placement with such views, ``step_first`` into
``u_lane3`` arrived at 454 ps and still missed by 2,664 ps, because the
lane's capture came 3,203 ps early. We took the clock tree path groups out of
the views for this run, so both sides of each boundary path are timed with
ideal clocks. The figures below are therefore estimates, and the views must
be written again once the partitions have their clock trees.

What failed and the fixes
-------------------------

Mirrored lanes off the track grid. ``place_macro`` stopped on the first
lane in MX::

    [ERROR MPL-0005] Couldn't align pin u_lane0/rst_n from the RightWayOnGridOnly layer M6 with the track-grid.

The lane has pins on M4 (tracks every 48 nm from 12 nm) and on M6 (every
64 nm from 16 nm). Mirrored in y, the two sets fall 8 nm apart modulo 16 nm,
so no position puts both on track. ``flow/macros_top.tcl`` now moves each
partition by less than 0.1 um to put as many pins as it can on track, places
it with ``-exact`` and warns about the rest::

    [WARNING FLW-0967] u_lane0 in MX has pins off the top's tracks: 149 on M6
    [WARNING FLW-0967] u_lane1 in R180 has pins off the top's tracks: 149 on M6

These pins must be fixed before routing, by giving the lane one horizontal
pin layer. The outline keeps 0.1 um below the 12 um channel limit for the
move.

Stock macro placer. ORFS runs its own macro placer after the script, and it
stopped although every partition was already fixed::

    [ERROR MPL-0065] The movable cells do not fit in the macro placement area.

It counts each keep-out as well as the partition under it. With the
keep-outs removed, the same call reports ``MPL-0017 No unfixed macros`` and
skips. The keep-outs are now made afterwards, in ``flow/gla_top/keep_outs.tcl``
(``POST_MACRO_PLACE_TCL``).

Timing-driven global placement. With ``scan_en`` timed as an input, the
rebuffering inside timing-driven placement stopped on its 1,677 loads::

    [CRITICAL RSZ-2008] buffering pin input333/Y: wire step options empty

A setup multicycle on ``scan_en`` did not change this in a separate run of
the same placement, so the top is now placed for wirelength
(``GPL_TIMING_DRIVEN = 0``), and the resizer buffers the long nets afterwards.

Channels. The first form of ``flow/macros_top.tcl`` took the channels from
the core, while the outline is sized on the die, so the edge channels would
have come out wider than the outline assumed. Both now count from the die
edge.

================================= ======================= =====================
item                              before                  after
================================= ======================= =====================
macro placement                   MPL-0005, then MPL-0065 placed, 149 M6 pins
                                                          off track per mirrored
                                                          lane
unconstrained endpoints           1,481 (``scan_en`` and  0
                                  partition test pins)
global placement                  RSZ-2008                completes
``step_first`` to ``u_lane3``     -2,664 ps (view with    see below
                                  the unbuilt tree)
================================= ======================= =====================

Results
-------

Setup at the slow corner (SS, 0.63 V, 100 C) with placement parasitics,
ideal clocks and 5% derates, from ``3_place_timing.rpt`` and
``3_place_cells.rpt``. The flow's SDC leaves ``scan_en`` free and times it as
an input with 647 ps of external delay, so its paths lead the list:

======================================== ============
figure                                   value
======================================== ============
worst setup slack                        -598.0 ps
total negative slack                     -164,589 ps
worst slack without ``scan_en`` paths    -293.4 ps
cells (taps and partitions excluded)     9,087
SLVT share                               10.2%
placed utilization of the core           76.2%
spare groups                             100, 10.4% of the cell area
======================================== ============

The worst paths, grouped::

    -598.0  scan_en -> u_reg_file.u_write_gate.u_icg/SE      (1,700 loads across the die)
    -293.4  u_output.out_data[0]$_DFF_P_/QN -> out_data[0]   (477 ps of wire to the east pin)
    -253.0  out_ready -> u_output.res_ready[2]$_SDFF_PN0_/D

The top's logic gathers round the gate, as the picture shows, and the
output stage's flops stay there instead of at the east edge. The
500 ps output budget needs them next to the pins, which wirelength-driven
placement does not give. A region for the output and input stages at the
edges is the next step. Global placement ended with a routing congestion
estimate of 1.14 (``GPL-0089``, target not reached), mostly in the narrow
channels.

Floorplan check
---------------

``make check-floorplan-gla_top`` on the placed database passes everything but
the spare coverage:

- aspect ratio 2.0000, every partition in its planned orientation, 18
  channels between 8.83 and 11.86 um, 5 hard keep-outs with no cell in them
- pins on their sides, signals up to M7, supply grid up to M9, SLVT 10.2%
- FAIL: 254 of 3,491,806 sites farther than 30 um from a spare group centre
  (the first at 335.53, 84.92 um, just south of the gate)

``flow/spares.tcl`` checks its coverage against the grid point of each group,
but a group may land up to 8.6 um along the row and eight rows away when
the point is blocked, and the check measures from where it landed. Coverage also drives the spare share at
the top to 10.4%, since the top's own cells are few and the channels they
must cover are long, against about 2% planned. Both are open.

Not run: clock tree, hold, routing, the shift mode, and the static drop.
