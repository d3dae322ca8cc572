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
