Partition ECOs after the first sign-off runs
============================================

The first sign-off runs of the partitions' ECO databases left four misses
(runs, gla_gate_signoff and partition_route): setup at the gate's
``feed_valid`` to a clock-gate enable (-3.0 ps), hold on one gate scan link
(-4.8 ps at FF), one gate clock pin at 71 ps of slew at TT, and one lane pin
at 328 ps of slew at SS.

Constraints read in the wrong order
-----------------------------------

The ECO script read the project's SDC before it propagated the clock and
read the parasitics, so ``at_mean_arrival`` chose the budgets' reference
register from arrivals without wires. The gate's failing path read
+7.94 ps in the ECO session, with ``first_half[10]`` as reference
(410.5 ps), and -3.0 ps at sign-off, with ``u_decay.partial[17]``
(421.5 ps). With the SDC read after the clock and the SPEF, the ECO session
reads -6.7 ps on that path, since with both corners loaded it chooses a
register 3.7 ps later again, which errs on the safe side for setup.
``flow/eco_load.tcl`` now holds that order for every ECO script.

================= ============= ================ ===========================
level             swaps before  swaps after      flow's slack after (setup/hold)
================= ============= ================ ===========================
gla_gate          12            2                +11.62 ps / -4.83 ps
gla_lane          91            83               +25.89 ps / +3.78 ps
================= ============= ================ ===========================

The lane's pin ``wire12937/A`` stays at 328.2 ps in the flow, and the
gate's scan link at -4.83 ps, since neither has a faster or slower flavour
left.

Both partitions' full sign-off runs on the new ECO databases
(``signoff run signoff/LEVEL.toml -j 4``)::

    SIGNOFF OPEN gla_gate (not signed off): 25 passed; open: rtl, slack, clocks
    figures: ... setup_slack_ns=0.015265 hold_slack_ns=-0.004827 ...
    SIGNOFF OPEN gla_lane (not signed off): 27 passed; open: electrical
    figures: ... setup_slack_ns=0.025893 hold_slack_ns=0.003782 ...

The gate's setup miss is gone. Its open items are the hold link and the
clock pin below and the rtl check (runs, gla_gate_signoff); the lane's only
open item is the slew at ``wire12937/A``.

Routing ECO
-----------

``flow/eco_route.tcl`` takes what the swaps leave: a delay cell at each
endpoint still short of hold (the smallest of HB1 to HB4 that mends it
without breaking setup), a repeater halfway along each net over the slew
limit, and a buffer halfway to each register clock pin over 60 ps at SS.
New cells are legalized with every other cell locked, their nets and the
nets of moved cells lose their wires, and the design is routed
incrementally. On the gate it chose::

    [INFO FLW-0960] Routing ECO: 1 hold endpoints, 0 slew pins, 1 clock pins
    [INFO FLW-0961] BUFx24_ASAP7_75t_L repeater before g_lanes[1].u_port.last$_DFF_P_/CLK
    [INFO FLW-0962] HB3xp67_ASAP7_75t_R eco_hold_210999 before u_log.sum_high_b[18]$_DFF_P_/SI, hold 6.63 setup 816.55

The clock pin's leaf net spans 110 um (driver at x 146.9 um, the pin at
36.6 um), which gives the slew. The detailed router did not converge::

    [INFO DRT-0199]   Number of violations = 279.     (first pass, 17 min)
    [INFO DRT-0199]   Number of violations = 250.     (second pass)
    [ERROR DRT-1231] Pin g_key_scales\[13\].scales\[41\]$_DFF_P_/SE does not have access point

The markers of the first pass were M1 and M2 spacing (82 and 166), with
only two new cells and their nets changed, and M1 carries no signal routing
here. After the wires of that pin's net were destroyed, a second detailed
route in the same session began at 539 markers, exactly twice the M1 and M2
counts of the first, and stopped again on another scan-enable pin
(``transposed[2][110]``). The run was stopped after 75 minutes. A retry in
the same session evidently keeps the first attempt's partial wiring, and
the source of the first pass's 279 markers on an untouched routed database
was not traced. The step stays out of sign-off as ``make eco-route-LEVEL``.

The markers on an untouched database
------------------------------------

A detailed route of an untouched copy of the gate's ECO database (fillers
removed, nothing changed) reported the same markers: 249 after the first
pass (M1 82, M2 166, M3 1, all metal spacing) and 249 after the second, with
the wire length (365,452 um) and via count (472,124) of the base route
unchanged. Every one of them involves one of the 79 clock nets that carry
the tree's ``CTS_NDR_*`` rules, which double the spacing, and 214 of them
lie against VDD or VSS. Read back from the database, those nets' wires are
held to the doubled spacing; the sign-off routing check holds them to the
LEF spacing and passes them. The DRT-1231 stops came from the router
ripping up untouched nets around those markers, and the retry's doubled
count from the same session setting up its region query again.

``flow/eco_route.tcl`` now has two steps. The edit step chooses, inserts and
legalizes the cells, destroys the touched wires, routes them globally and
saves ``6_eco_edit.odb``. The routing step runs in a session of its own:
nets that keep their wires lose their non-default rule for the route and
get it back afterwards, and a DRT-1231 stop destroys the named nets' wires,
saves the database and ends the session, so that the Makefile's next
attempt starts from it. The step fails if the marker report is not empty.

================ ==================================== =====================================
                 gla_gate                             gla_lane
================ ==================================== =====================================
cells added      HB3xp67 before ``sum_high_b[18]``    BUFx6f before ``wire12937/A``;
                 SI; BUFx24 before ``u_port.last``    BUFx24 before ``stored[225]`` CLK
                 CLK
legalization     1.4 um in all                        46.3 um in all
markers by pass  30, 1, 0                             46, 0
detailed route   36 min, 15.8 GB                      58 min, 23.1 GB
================ ==================================== =====================================

In the flow's own report the gate's scan link went from -10.75 to
+35.60 ps of hold at BC and the clock pin's slew from 74.9 to 32.8 ps; the
lane's pin from 328.2 to 83.5 ps. A full sign-off run of the gate's routed
ECO database (``signoff run`` with the configuration's files pointed at
it)::

    figures: setup_slack_ns=0.015257 hold_slack_ns=0.004375 clock_slew_ps=29.999
    slack    pending/*  nothing fails under the pending row gla_gate:slack: remove the row
    clocks   pending/*  nothing fails under the pending row gla_gate:clocks: remove the row

The same run with the committed configuration, once the gate's files
pointed at its routed ECO database and the two rows were gone
(``signoff run signoff/gla_gate.toml -j 3``, not recorded in
``runs/signoff.csv``)::

    figures: ... power_mw=44.192 period_ns=1.111 setup_slack_ns=0.015257 hold_slack_ns=0.004375 ...
    SIGNOFF OPEN gla_gate (not signed off): 27 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Every timing, clock and electrical item passed. The gate's result is now
its routed ECO database (the Makefile's ``ROUTED_ECO``), its views were
written from it, the top reads them, and the two pending rows are gone. The
committed script differs from the one that made the gate's database in its
clock pin choice (now at TT) and in checking hold behind a new clock
buffer. The gate's clock pin read 71 ps at TT in the earlier sign-off run,
so it would still be chosen; the new script was not run on the gate.

The lane's BUFx24 was chosen because its clock pin read 60.65 ps of slew at
SS, while sign-off judges the 60 ps limit at TT, where the lane already
passed. Its extra clock delay broke hold at FF by 2.86 ps
(``query_read[106]`` to ``stored[225]`` SI) in that lane's sign-off run,
which was stopped before drc, ir, gatesim, mutants and rtl had finished.
The lane's result stays its threshold-swap ECO database.

The lane, again
---------------

With clock pins read at TT the lane's edit step chose no clock buffer (its
worst clock pin read 56.1 ps at TT, 60.65 ps at SS), only the repeater::

    [INFO FLW-0960] Routing ECO: 0 hold endpoints, 1 slew pins, 0 clock pins
    [INFO FLW-0961] BUFx6f_ASAP7_75t_SL repeater before wire12937/A

Detailed routing took one attempt (markers 17, then 0; 65 minutes, 23.1 GB).
The new hold check behind a clock buffer was tried on forced pins in
scratch runs: it kept one buffer and refused another (-1.41 ps), and it
would not have refused the first run's buffer, since placement estimates
read +12.30 ps where sign-off read -2.86 ps; the choice at TT is what keeps
that buffer out. A sign-off run of the lane's routed ECO database, with a
copy of the configuration identical to the committed one but for the
pending list, which still held ``gla_lane:electrical``::

    figures: ... power_mw=66.909 period_ns=1.111 setup_slack_ns=0.025425 hold_slack_ns=0.003715 ...
    SIGNOFF FAIL gla_lane (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    electrical  pending/*  nothing fails under the pending row gla_lane:electrical: remove the row

The lane's result is now its routed ECO database as well, its views were
written from it, and the row is gone. The committed configuration was not
run again on it.

Recorded sign-off runs
----------------------

Both partitions' routed ECO databases were then run with the committed
configurations (commit 146271f) and ``--record``, four and three cores, side
by side; ``runs/signoff.csv`` holds their figures::

    figures: ... power_mw=66.909 period_ns=1.111 setup_slack_ns=0.025425 hold_slack_ns=0.003715 ...
    SIGNOFF PASS gla_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

    figures: ... power_mw=44.192 period_ns=1.111 setup_slack_ns=0.015257 hold_slack_ns=0.004375 ...
    SIGNOFF OPEN gla_gate (not signed off): 26 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The gate's one open item is its ``tool:`` row (runs, gla_gate_signoff).
