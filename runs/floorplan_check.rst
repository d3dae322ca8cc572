Floorplan check
===============

``make check-floorplan-LEVEL`` reads the placed database and the level's
flow settings and holds them to the floorplan targets. It exits 1 on any
miss. On the placed gate it passes::

    pass  utilization 54.0% of the synthesized netlist, target 54%
    info  placed utilization 55.7% with taps, spares and repair buffers
    pass  aspect ratio 1.0000, target 1.0
    pass  g_buffers\[0\].g_logs\[0\].u_logs.u_macro orientation R180, expected R180
    pass  17 hard keep-outs for 6 macros
    pass  0 cells inside keep-outs
    pass  pin sides and layers (0 off: )
    pass  flow routes signals up to M6, target M6
    pass  supply grid reaches M6, target M6
    pass  SLVT 7.5% of 45952 cells, limit 32%
    pass  78 spare groups, 1.97% of the cell area
    pass  0 row sites farther than 30 um from a spare group
    CHECK PASS

To show that it fails, the same database was checked against a wrong
utilization target (``make check-floorplan-gla_gate UTILIZATION=40``)::

    FAIL  utilization 54.0% of the synthesized netlist, target 40%
    CHECK FAIL: 1 misses
    make: *** [Makefile:59: check-floorplan-gla_gate] Error 1

It also failed, correctly, on the lane's resized database before detailed
placement, where 190 buffers still sat in the pin channels
(``FAIL 190 cells inside keep-outs``).

An early version classified pin sides with a 1 nm tolerance and put every
east pin of the lane on the north side. Sides are now taken as the nearest
die edge.

Not checked by this script: scan chains, which are not stitched yet, and
the top's channel widths, since the top has not been placed.

Targets on placed and final databases
-------------------------------------

The check now reads a final database as well as a placed one, and holds
every level to the figures of the specification that sign-off does not
measure: utilization (within 1 point), aspect ratio (within 0.5%), the top's
channels (at most 12 um), the SLVT share (at most 32% of cells), the spare
share (at least 1.8% of the cell area) and spare coverage (no placement
site more than 30 um from a spare group).

We changed three things:

- Filler and decap cells (LEF class CORE SPACER) are left out of every
  count. A final database holds them in every Vt, and they would have
  diluted the SLVT share. Well taps are left out of the spare share's cell
  area, as in sign-off's cell area.
- Coverage was sampled every 5 um along the bottom edge of each row, from
  the first cell of each group. It is now exact: for each row we take the
  spans within 30 um of every group centre and count the site centres that
  no span covers. A brute-force count over all 816,132 sites of the scratch
  gate database below gave the same 104,112.
- No SDC sets ``set_max_transition -clock_path``, and the check says so.
  If one does, the clock-pin slew needs every corner and mode, and the flat
  timing run measures it (see Flat timing).

Results on the current databases:

=========================== ========== ========== ==========================
figure                      gla_lane   gla_gate   gla_top
=========================== ========== ========== ==========================
utilization (target)        52.0% (52) 54.1% (54) no target
aspect ratio (target)       1.4964     1.0000     2.0000
channels                    n/a        n/a        8.83 to 11.86 um
SLVT share                  9.1%       4.0%       10.2%
spare groups, share         141, 2.24% 84, 2.05%  100, 10.37%
sites over 30 um from spare 0          0          254, FAIL
=========================== ========== ========== ==========================

The top's 254 sites start at (335.53, 84.92) um, in the centre column
south of the gate. The old sampled check passed the same database
(``0 row sites farther than 30 um``), so the exact count found a real miss.
The top's spare share is high because its own logic is small and coverage
of the whole die sets the number of groups. On the gate, the old and new
checks read 2.04% and 2.05% for the spare share, the difference being the
taps. The lane also fails the existing pin side check (``res_valid`` on the
right edge outside its half).

Each new figure was shown to fail on a scratch database that is not kept.
The placed gate with its die made 4 um wider, 40% of its cells swapped to
SLVT and the spare groups within 35 um of its vertical centre line
removed::

    FAIL  aspect ratio 1.0249, target 1.0
    FAIL  SLVT 44.4% of 41407 cells, limit 32%
    FAIL  48 spare groups, 1.18% of the cell area
    FAIL  104112 of 816132 placement sites farther than 30 um from a spare group centre (first at 69.25, 85.72 um)
    CHECK FAIL: 4 misses

The top's floorplan with ``u_lane1`` moved 2 um east::

    FAIL  channel x low of u_lane1 13.82 um

Not checked here: the clock-pin slew on a database with a clock tree, since
no level has one yet and no SDC sets the limit.

Scan chains
-----------

The check now traces every chain from ``scan_in[i]`` to ``scan_out[i]``
with the flow's own tracer, through any repair buffers, and needs four
chains at a partition and five at the top, holding every scan flop. On the
lane's global placement of this session::

    pass  4 scan chains hold all 11688 scan flops, 4 expected

The same database with the scan input of one flop disconnected::

    FAIL  scan chains: FLW-0970

Spare share at the top
----------------------

The spare share was held only to a floor of 1.8%, so the top's placement
passed at 14.69%. The requirement asks for about 2%, so the check now also
fails above 3%::

    FAIL  100 spare groups, 14.69% of the cell area, about 2% asked
    pass  0 of 3489721 placement sites farther than 30 um from a spare group centre

The top has little logic of its own spread over long channels, so the
groups that keep every site within 30 um come to about seven times the
share. The two targets cannot both hold there. The miss stands in
signoff/pending, and the partitions pass (gate 2.07%, lane 2.28%).
