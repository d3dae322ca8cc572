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

What is left
------------

- Gate hold on the scan link (-4.8 ps at FF) and the clock pin's slew
  (71 ps at TT), and the lane's slew at ``wire12937/A`` (328 ps): each
  needs a new cell and routing.
- The routed ECO: a fresh session for each retry, and the first pass's
  markers on the untouched database.
