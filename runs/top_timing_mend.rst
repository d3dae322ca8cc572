The top's timing after the STATUS change mended (runs s16 to s18)
=================================================================

Run s15 built the top with the RTL of bb8deb4 and left its setup, hold,
port skew and slew worse than run s12 had on the RTL before (runs,
status_events). Its two causes were mended in commit 5521a04 and the clock
ECO and routing ECO run again from the threshold-swap database of run s15
(run s16); what that run left was read, mended in commit 784d221, and both
run again (run s17). Every step below ran at eight threads (the top's flow)
from the committed files; the partitions are their results of run s14.

Run s16: the two causes of run s15
----------------------------------

Commit 5521a04: the clock ECO's balancing cut takes each clock gate still
on a chain of its own as a branch (FLW-1111, 6_clock_edit.log)::

    [INFO FLW-1111] Branch u_input.u_pin_gate.u_icg: 16 delay stages, 430.5 ps at SS, 240.7 at FF
    [INFO FLW-1113] Branch registers: 7 delay stages removed, 182.0 ps at SS and 95.1 at FF by the extraction
    [INFO FLW-1113] Branch u_input.u_pin_gate.u_icg: 6 delay stages removed, 173.9 ps at SS and 99.4 at FF by the extraction

and the clock ECO's and routing ECO's global routes read
``flow/grt_blocks.tcl`` before ``global_route -start_incremental``, so that
they see the gate's column open on M7 as the base run does.

Sign-off of its routing ECO database, timing only (``--only timing``, a
folder of its own; no decks)::

    OPEN  electrical   11 of 13 items passed
          fail slew/func/SS: 3 pins over; worst place9758/A 0.3323 ns (at most 0.32), wire7572/A 0.3214 ns
    OPEN  slack        38 of 42 items passed
          fail setup/func/SS: -0.030823 ns, in_data[138] to u_input.pin_data[138]$_DFF_P_/D; 32 of 6814 endpoints miss
          fail output_setup/func/SS: -0.00218 ns, u_output.out_data[10]$_DFFE_PP_/QN to out_data[10]; 1 of 297 endpoints miss
          fail hold/func/FF: -0.005008 ns, in_data[184] to u_input.pin_data[184]$_DFF_P_/D; 114 of 6773 endpoints miss
    OPEN  clocks       13 of 16 items passed
          fail port_skew/func/SS/clk: 0.12409 ns (at most 0.05555), u_output.buffer_count[2]$_SDFF_PN0_/CLK at 0.8824, mean 0.7583; 1 of 547 port registers over

Both causes were gone: the stream inputs' port skew and the two nets across
the gate's column passed. What was left came from two other causes.

1. Port skew. The clock ECO found its port registers by a netlist walk of
   at most four levels of logic from each port (545 registers on this
   database), while sign-off counts every register that a timed path joins
   to a port (547). u_output.buffer_count[1] and [2] lie five levels of
   logic behind out_ready, so the ECO did not see their leaf
   (clkbuf_leaf_44_clk_regs, below wire11113 and wire11112, two long repeated
   wires) as late, and buffer_count[2] stayed 124 ps after the mean at SS.
   A probe on the clock ECO's input (its extraction) read its clock pin at
   1,090.9 ps against a mean of 944.5 ps.
2. Setup and hold of the stream inputs. The routing ECO placed 291 delay
   cells with estimated wires; its last estimate read hold at +3 to +7 ps
   (FLW-0962), and sign-off then read down to -5.0 ps at FF on 114 stream
   inputs, whose setup at SS had 12 to 18 ps left, while 32 others missed
   setup by up to 30.8 ps with 12 to 32 ps of hold left. A probe of
   sign-off's slacks on every short endpoint (its own extraction, one corner
   a session) found the windows wide enough: for in_data[138], setup -30.8
   ps and hold +25.5 ps.

Probes also showed that the flow's extraction of the routed database equals
sign-off's (the same arrivals on the clock paths of pin_data[138] and
buffer_count[2] at SS, to 0.01 ps), and that a session with both corners
loaded reads the stream inputs' hold 2.4 ps worse than sign-off, because
at_mean_arrival then names one reference register for both corners
(u_output.buffer_2_data[164]) where sign-off names buffer_1_data[237] at SS
and buffer_3_data[101] at FF.

Commit 784d221
--------------

- ``port_registers_timed`` (flow/gla_top/clock_sets.tcl): the clock ECO
  takes every register that a timed path joins to an ``in_``, ``out_``, scan_in or
  scan_out port (549 on run s16's database with the scan enable free). The
  tree step keeps its four-level set, so that a rebuilt base run is
  unchanged.
- ``flow/eco_trim.tcl``, run at the top after the routing ECO's report on
  its routed database and extraction: for each endpoint short of setup or
  hold, the cells of its worst path take the next faster threshold flavour
  where setup is the shorter side, or the next slower one where hold is, one
  swap at a time while the smaller slack rises; a swap stays only if the
  other endpoints' total negative slack, setup and hold, is no worse. Port
  paths of clk are corrected by the arrival of the reference register that
  each corner alone names. Drivers of nets over the slew limit take the next
  faster flavour. Swaps need no routing.

On run s16's routing ECO database (probe, flow variant s17trim) the trim
took 52 s and ended with setup -0.23 ps at u_input.pin_valid (the session's
reading; +0.13 ps with the reference corrected), four hold endpoints between
-0.17 and -1.34 ps (corrected), and place9758/A at 323.7 ps of slew after
its driver went to SLVT.

Run s17
-------

The clock ECO and the routing ECO from the threshold-swap database of run
s15 again, with commit 784d221 (the routing ECO rule as it stood then;
details below), 15:38 to 18:47 UTC.

Clock ECO (6_clock_edit.log)::

    [INFO FLW-1100] 547 port registers on clk, mean clock arrival 945.5 ps late at SS, 535.4 ps early at FF
    [INFO FLW-1104] clkbuf_leaf_46_clk_regs holds 6 late port registers, 106.8 ps late at SS and 76.4 at FF on the mean
    [INFO FLW-1104] clkbuf_leaf_12_clk_regs holds 2 late port registers, 189.4 ps late at SS and 130.8 at FF on the mean
    [INFO FLW-1104] wire11112 holds 9 late port registers, 144.1 ps late at SS and 101.9 at FF on the mean
    [INFO FLW-1107] wire11112 fed from clknet_1_1_3_clk_regs through 3 new buffers: predicted +21.8 ps at SS, +31.9 at FF after the moved mean
    [INFO FLW-1108] Clock ECO: 16 clock gates moved, 3 port leaves fed anew, 72 clock buffers removed, 38 dead and 48 balancing, 9 added

The set now holds sign-off's 547 registers, and the repeated wire above
buffer_count[1] and [2] (wire11112) is fed anew from higher up the register
tree. Its routing stopped once on a pin without an access point (DRT-1231
on u_input.beat_data[41]/SE) and routed to 0 markers in the second attempt.

Routing ECO: 285 hold endpoints, 18 slew pins (FLW-0960); its routing
stopped once the same way (u_input.pin_data[150]/SE) and routed to 0
markers in the second attempt. The window trim then ran on its result.
The rule of commit 784d221 stopped at the trim, whose source SDC
(6_final.sdc) was not yet written; commit 5f21eb6 copies it first, and the
rest of the rule (trim, report, GDS) was run by hand in the same order.
Pass 1 ran with the script of commit 784d221, pass 2 (commit 5f21eb6) in a
session of its own on pass 1's result (``ECO_TRIM_FROM_PASS=2``, log
6_eco_trim_2.log); pass 1 of commit 5f21eb6 is the same code with the same
tolerance, so a build from the committed files runs the same swaps.

=========================== ============= ============= ==================
flow report (its own SDC)   clock ECO     routing ECO   after the trim
=========================== ============= ============= ==================
setup, worst                -159.1 ps     -28.8 ps      -7.1 ps
setup, total                -603 ps       -386 ps       -278 ps
hold, worst                 -50.8 ps      -15.8 ps      -10.8 ps
slew pins over              18            3             1
=========================== ============= ============= ==================

The flow report reads the stage's SDC, whose port references are the tree
step's; the trim reads the project's SDC as sign-off does (FLW-1075: the
fast corner's reference register alone is u_input.beat_data[188], 1.08 ps
after the session's)::

    [INFO FLW-1070] Window trim from: setup -22.35 ps (total -181.4), hold -7.01 ps (total -530.6)
    [INFO FLW-1073] Window trim: 394 swaps on 191 endpoints, 3 for slew; setup -1.55 ps (total -2.7), hold -2.95 ps (total -27.0)
    [INFO FLW-1076] Window trim pass 2: 50 swaps on 52 endpoints
    [INFO FLW-1073] Window trim: 50 swaps, 0 for slew; setup -0.68 ps (total -0.8), hold -1.55 ps (total -8.3)

(session figures; with the reference corrected the worst are setup -0.68
ps at u_input.pin_data[53] and hold -2.63 ps at u_input.pin_data[37]).

.. image:: gla_top_s17_eco_route.png

The routing ECO database of run s17 after the trim
(``scripts/layout_image.tcl`` with ``HIGHLIGHT`` set to ``eco_*``):
partitions grey, the top's cells blue, spare groups red, the ECO cells
green.

Sign-off of the top (run s17)
-----------------------------

A whole run with ``--record`` on the routing ECO database after the trim
(``signoff run signoff/gla_top.toml -j 12 --record``, 19:17 UTC; a first
start was stopped after 11 min, since its pending list still held the
port skew row, which now matches nothing)::

    OPEN  slack        39 of 42 items passed
          fail setup/func/SS: -0.000721 ns (at least 0), in_data[53] to u_input.pin_data[53]$_DFF_P_/D; 2 of 6814 endpoints miss, by 0.000883 ns in all
          fail hold/func/FF: -0.002622 ns (at least 0), in_data[37] to u_input.pin_data[37]$_DFF_P_/D; 27 of 6773 endpoints miss, by 0.0287 ns in all
          fail hold/shift/FF: -0.002622 ns (at least 0), in_data[37] to u_input.pin_data[37]$_DFF_P_/D; 27 of 6771 endpoints miss, by 0.0287 ns in all
    OPEN  electrical   11 of 13 items passed
          fail slew/func/SS: 1 pins over; worst place9758/A 0.3237 ns (at most 0.32)
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed, 3326 s
    OPEN  levels       1 of 2 items passed (gla_gate's run is OPEN, its rtl row)
    SIGNOFF OPEN gla_top (not signed off): 26 passed; open: slack, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

LVS also passed in a run of its own on the same database (``--only lvs``,
1,283 s). The run wrote its 14 figures to ``runs/signoff.csv`` (cell area
2,607.8 um2, power 313.73 mW).

Mutants (mutants.csv): 27 of 30 drawn mutants caught, one more
equivalent, and 19 of 20 in control, as in run s15. The trim's corrected
figures equal sign-off's: setup -0.72 ps at
u_input.pin_data[53], hold -2.62 ps at u_input.pin_data[37]. IR drop: 1.34%
on VDD, 1.05% on VSS.

================ ============ ============ ============ ===================
check            run s12      run s15      run s16      run s17
                 (before)                  (timing)
================ ============ ============ ============ ===================
setup at SS      -33.7 ps, 58 -38.5 ps, 99 -30.8 ps, 32 -0.7 ps, 2
hold at FF       -3.2 ps, 22  -33.9 ps,    -5.0 ps,     -2.6 ps, 27
                              270          114
port skew        63.4 ps, 2   131.0 ps,    124.1 ps, 1  passes
                              271
slew             323.7 ps, 9  668.4 and    332.3 ps, 3  323.7 ps, 1 pin
                 pins         628.6 ps
flat setup, SS   -85.4 ps,    -85.8 ps,    not run      -86.2 ps, 400
                 556          339
flat hold, FF    -29.9 ps,    -8.0 ps,     not run      +2.9 ps
                 133          112
================ ============ ============ ============ ===================

(run s12's figures from the records of runs gla_top_eco_clock and
flat_timing; run s15's from status_events.) Every sign-off check of run s17 is at least as good
as run s12's; flat timing's setup at SS is 0.8 ps worse, on the same path
as in runs s12 and s15: scan_in[1] into lane 0's scan input of
u_operands...stored[175], where the top's wire from wire4742 (BUFx16f, SLVT)
to the lane's pin (36.4 fF) and lane 0's first hold buffer take 179.6 ps;
the reference register at the flat mean moved 7.6 ps and lane 0's capture
7.2 ps between runs s15 and s17. The mend that this path leaves, a repeater
on that net in a routing ECO of the top, has not been made.

Project checks on the same database
-----------------------------------

- Floorplan check (``make check-floorplan-gla_top ODB=...``): every item
  passes but the spare share (103 groups, 6.24% of the cell area, row
  ``spare-share-top``); SLVT 11.6% of 15,492 cells; channels 11.77 to 11.80
  um (columns) and 8.75 to 8.78 um (rows); 5 scan chains hold all 3,106
  scan flops.
- Scan (``make scan-gla_top``): ``SCAN PASS: 5 chains, 14836 shift cycles``.
- Hand-off: the top's views (one session a corner) and resolved SDC (one
  session a mode and corner) written from the final database, the files
  gathered as the ``handoff`` rule does, ``handoff-check`` (39 files) and
  ``handoff-selftest`` (four broken copies refused). The six resolved SDC's
  port references equal those in sign-off's effective SDC: SPARE_G15_8 (SS),
  u_output.buffer_0_data[76] (TT) and u_input.beat_data[188] (FF) for clk;
  u_reg_port.request_address[3], request_wdata[14] and request_wdata[0] for
  reg_clk.
- Flat timing (``make flat-timing`` on this run's folder and the
  partitions' of run s15):

============== ============================= ==============================
case           setup                         hold
============== ============================= ==============================
SS, func       -86.2 ps, 400 endpoints       +27.0 ps
SS, shift      +616.8 ps                     +27.0 ps
FF, func       +75.6 ps                      +2.9 ps
FF, shift      +855.5 ps                     +2.9 ps
============== ============================= ==============================

- The gate's rtl check again (``--only rtl``, its own folder, signoff
  1.6d): the same 3,135 registers and four SRAM address inputs fail.

Not done in run s17: a routing ECO for the 27 stream inputs short of hold
and the slew pin, and the repeater on the scan_in[1] net that flat timing
asks for.

Run s18: buffers at the partitions' pins
----------------------------------------

Run s17 left flat timing 0.8 ps worse than run s12 (-86.2 ps against
-85.4), on scan_in[1] into lane 0. A probe of sign-off's timing at the top
(its SPEF, one corner a session) read that net's slew at lane 0's pin at
295.6 ps and its wire at 98.1 ps, from one BUFx16f across 279 um; the
lane's view then held its scalar setup and no slew limit, so the top's
sign-off saw +55.2 ps there. Sign-off at the top judges no partition pin's
slew: the same probe read 10 partition input pins over 320 ps at SS (lane
3's scan_in[2] at 643.4 ps worst) and 172 over 160 ps, and gate and lane
outputs up to 400.7 ps (u_gate/scan_out[2]). Flat timing of run s17's
sign-off data with each pin's Liberty limit (probe, then the check that
``scripts/flat_timing.tcl`` now makes) read 18 pins over their slew
limit, all first cells behind partition pins but place9758/A::

    FAIL  setup worst slack -86.2 ps, 400 endpoints below zero
    FAIL  18 pins over their slew limit, 0 over their capacitance limit
    FLAT TIMING FAIL: 2 misses (final, slow, func)

(u_lane3/hold13971/A 746.1 ps worst; lane 1's first cell behind
scan_in[0] at 438.0 ps where the pin read 312.4, lane 2's behind scan_in[3]
at 373.0 ps where the pin read 243.7, hence the floor of 200 ps below.)

Commit 4709764: ``flow/eco_repeat.tcl``, run at the top after the window
trim, gives each partition output pin over ``ECO_REPEAT_SLEW`` (200 ps at
SS) a BUFx8 (LVT) where its route leaves the partition, then each partition
input pin still over it, and each other pin over the slew limit, a repeater
halfway along the route; a buffer stays only if its pin's estimated slew
falls and setup and hold through the pin (estimates corrected by their
difference from the extraction) stay as good or above the ECO's margins.
The routing step routes the new nets and the window trim runs again. Run
s18 ran these steps of the rule (``repeat_step`` and ``trim_step``, through
``make --eval`` on the rule's own macros) on run s17's trimmed routing ECO
database, then the rule's report and GDS, 22:00 to 00:57 UTC (an idle
gap of about an hour and a half in it). The edit ran before the commit, in
which its legalization and routing lines became the shared procedure
``legalize_and_route`` with the same commands::

    [INFO FLW-1080] Repeater candidates: 11 partition output pins, 54 input pins
    [INFO FLW-1085] Repeaters and buffers: 59 kept of 65 candidates

Six input pins fell under the floor from a buffer before them on the same
net and were left (FLW-1086); none was refused. Legalization moved no cell
more than 2.1 um. The routing step routed to 0 markers at its first attempt
(33.5 min at eight threads). The trim read the new routing (the reference
register at WC now 4.25 ps from sign-off's)::

    [INFO FLW-1070] Window trim from: setup 1.09 ps (total 0.0), hold -2.06 ps (total -2.1)
    [INFO FLW-1076] Window trim pass 1: 184 swaps on 151 endpoints
    [INFO FLW-1073] Window trim: 184 swaps, 1 for slew; setup 1.09 ps (total 0.0), hold -2.06 ps (total -2.1)

The flow's final report (its own SDC): setup -2.2 ps (total -31.3), hold
-13.0 ps, 0 slew, capacitance or fanout violations, standard cells 2,948.5
um2.

.. image:: gla_top_s18_eco_route.png

The routing ECO database of run s18 (``scripts/layout_image.tcl`` with
``HIGHLIGHT`` set to ``eco_pin_*``).

Two faults were seen in this run and mended afterwards in commit 579a583,
which run s18's database predates:

- The trim chose its endpoints by the session's slack; with the session's
  reference register 4.25 ps before sign-off's at WC, the stream inputs
  at +1.1 ps in the session (-3.2 ps at sign-off) were never visited. A
  probe with the mended trim on run s18's database (flow variant s18trim)
  made 40 swaps on 41 endpoints and ended at +4.28 ps in the session, +0.03
  ps with the offset; hold stayed at -2.06 ps on one endpoint. Sign-off's
  slack check alone on that database (``--only slack``, a copy of the
  configuration that names it, a folder of its own): setup passes (+0.031
  ps), hold -2.224 ps at u_input.pin_valid, as in run s18. That database is
  a probe, not the signed-off result.
- The repeater site came from guides that contain the pins' centres;
  wire4742/Y lies 0.2 um west of its guide, so the line fell back to a
  straight one and scan_in[1]'s repeater went 87 um from the driver, not
  halfway: in flat timing it drives 31 fF and lane 0's first hold buffer
  still takes 119.6 ps. With the nearest guide taken, the line on run
  s17's database follows the route and its half lies at (252.2, 88.1) um.

Sign-off of the top (run s18)
-----------------------------

A whole run with ``--record`` on the routing ECO database of run s18
(``signoff run signoff/gla_top.toml -j 12 --record``, 00:57 to 01:53 UTC;
the pending row of the slew miss was taken out before it, since the flow's
final report read no pin over the limit)::

    OPEN  slack        39 of 42 items passed
          fail setup/func/SS: -0.003161 ns (at least 0), in_data[81] to u_input.pin_data[81]$_DFF_P_/D; 36 of 6814 endpoints miss, by 0.06321 ns in all
          fail hold/func/FF: -0.002224 ns (at least 0), in_valid to u_input.pin_valid$_SDFFE_PN0P_/D; 1 of 6773 endpoints miss, by 0.002224 ns in all
          fail hold/shift/FF: -0.002224 ns (at least 0), in_valid to u_input.pin_valid$_SDFFE_PN0P_/D; 1 of 6771 endpoints miss, by 0.002224 ns in all
    PASS  electrical   13 of 13 items passed
    PASS  clocks       16 of 16 items passed
    PASS  lvs          7 of 7 items passed, 1620 s
    PASS  drc          3 of 3 items passed, 3253 s
    OPEN  levels       1 of 2 items passed (gla_gate's run is OPEN, its rtl row)
    SIGNOFF OPEN gla_top (not signed off): 27 passed; open: slack, levels; not applicable: frozen, antenna, rebuilt, faults, record

Its 14 figures are in ``runs/signoff.csv`` (cell area 2,618.2 um2, power
313.73 mW). IR drop 1.34% on VDD and 1.05% on VSS; mutants pass (the run
names survivors 14, 17 and 20 of the drawn set and 98 of the control set);
gate simulation 24 of 24. The setup misses are the
endpoints that the trim did not visit (above); the hold miss at
u_input.pin_valid is the one the trim read at -2.06 ps.

================ ============ ============ ============ ============
check            run s12      run s15      run s17      run s18
                 (before)
================ ============ ============ ============ ============
setup at SS      -33.7 ps, 58 -38.5 ps, 99 -0.7 ps, 2   -3.2 ps, 36
hold at FF       -3.2 ps, 22  -33.9 ps,    -2.6 ps, 27  -2.2 ps, 1
                              270
port skew        63.4 ps, 2   131.0 ps,    passes       passes
                              271
slew             323.7 ps, 9  668.4 and    323.7 ps, 1  passes
                 pins         628.6 ps     pin
flat setup, SS   -85.4 ps,    -85.8 ps,    -86.2 ps,    -71.4 ps,
                 556          339          400          344
flat hold, FF    -29.9 ps,    -8.0 ps,     +2.9 ps      +0.2 ps
                 133          112
flat slew        not judged   not judged   18 pins over 0 pins over
================ ============ ============ ============ ============

Every check of run s18 is better than run s12's; against run s17, setup at
SS is 2.5 ps worse (the trim's fault above), and flat hold at FF has 2.7
ps less margin, still passing.

Flat timing of run s18 (``make flat-timing`` on its sign-off data, the
partitions' of run s15):

============== ============================= ==============================
case           setup                         hold
============== ============================= ==============================
SS, func       -71.4 ps, 344 endpoints       +27.0 ps
SS, shift      +616.8 ps                     +27.0 ps
FF, func       +94.5 ps                      +0.2 ps
FF, shift      +855.5 ps                     +0.2 ps
============== ============================= ==============================

Each case reads 0 pins over their slew limit and 0 over their capacitance
limit. The worst setup path is scan_in[1] into lane 0's stored[175] scan
input: wire4742 now drives 9.4 fF to the repeater, which drives 31.0 fF to
the lane's pin, and lane 0's first hold buffer takes 119.6 ps (179.6 in run
s17); next are lane 0's g_key_scale[11].scale[2] (-45.2 ps) and the stream
input registers (u_input.pin_data[81], -40.1 ps).

Project checks on the same database
-----------------------------------

- Floorplan check: every item passes but the spare share (103 groups,
  6.21% of the cell area, row ``spare-share-top``); SLVT 11.9% of 15,551
  cells; channels 11.77 to 11.80 um and 8.75 to 8.78 um; 5 scan chains
  hold all 3,106 scan flops.
- Scan (``make scan-gla_top``): ``SCAN PASS: 5 chains, 14836 shift cycles``.
- Hand-off: the top's views (one session a corner) and resolved SDC (one
  session a mode and corner) from the final database, gathered as the
  ``handoff`` rule does; ``handoff-check`` (39 files) and
  ``handoff-selftest`` pass. The resolved SDC's port references equal
  those in sign-off's effective SDC: u_output.buffer_0_data[22] (SS),
  u_reg_file.read_data[11] (TT) and u_input.beat_data[39] (FF) for clk;
  request_address[3], request_wdata[14] and request_wdata[0] for reg_clk.
- The gate's rtl check again (``--only rtl``, its own folder, signoff
  1.6d): the same 3,135 registers and four SRAM address inputs fail.

Not done in run s18: a build and sign-off with commit 579a583, and a
delay cell for u_input.pin_valid's hold.
