Lane detailed placement
=======================

The first full lane placement stopped in detailed placement::

    [INFO DPL-0034] Detailed placement failed on the following 11 instances:
    [INFO DPL-0035]  u_state_pass.held\[1\]\[11\]$_DFFE_PP_
    [INFO DPL-0035]  place16630
    [ERROR DPL-0036] Detailed placement failed.

The cells sat at x = 154 to 159 um and y = 13 to 32 um, in the pin channel
east of the key tile. ``repair_design`` had put buffers next to the SRAM's
pins, and the timing-driven placer had pulled a few gates after them. The
channel has no rows, and the nearest row, above the SRAMs, is up to 84 um
away, beyond the legalizer's default reach of 500 sites and 100 rows
(27 um).

We let detailed placement move cells up to 100 um in each direction
(``DETAIL_PLACEMENT_ARGS``). The buffers then land at the channel's mouth,
which is where the floorplan wants them. A hard keep-out alone does not stop
repair from inserting a buffer there.

======================== ================= ================
                         before            after
======================== ================= ================
cells not legalized      11                0
cells in keep-outs       190 (global)      0 (detailed)
======================== ================= ================

End caps in the last channel
----------------------------

The next run legalized every cell but failed the placement check::

    [WARNING DPL-0004] Placed in rows check failed (312).
    [ERROR DPL-0033] detailed placement checks failed.

All 312 were end caps such as ``PHY_EDGE_ROW_0_8_Left_314`` at
x = 178.52 um. The channel east of the last SRAM (the value tile) opens onto
the 37 um strip of logic, so its rows are long and are not dropped, and
tapcell put the strip's west end caps inside the channel's hard keep-out.
That channel now only limits cell density to 30%. The six channels between
two SRAMs stay hard keep-outs without rows.

End caps in a partial keep-out
------------------------------

The lane's first placement on the reworked RTL failed the same check::

    [WARNING DPL-0004] Placed in rows check failed (312).
    [ERROR DPL-0033] detailed placement checks failed.

All 312 were the west end caps at x = 178.52 um, the start of the rows east
of the value tile, inside the last channel. The detailed placer's check
treats a keep-out with a density limit as a hard one. With the channel's
keep-out made soft in a scratch copy of the failed database,
``check_placement`` passed. ``flow/macros.tcl`` now makes that channel
soft: global placement keeps out of it, and the end caps and any legalized
cell may stand in it. The floorplan check counts only hard keep-outs.

=========================== ================ ================
last channel                density 30%      soft
=========================== ================ ================
cells off rows              312 end caps     0
cells inside hard keep-outs 0                0
=========================== ================ ================
