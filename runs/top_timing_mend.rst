The top's timing after the STATUS change mended (runs s16 and s17)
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
  takes every register that a timed path joins to an in_, out_, scan_in or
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
