Top: first full sign-off run, and the clock tree's edge leaves
==============================================================

The first full ``signoff run signoff/gla_top.toml -j 8`` of the top read the
threshold-swap ECO database of routed run s7 (runs, gla_top_detour), with
the partitions' routed ECO views. This record gives every miss that it
found with its cause, the configuration entries and flow changes made for
them, and the clock-tree and global-route runs that followed (s8 to s11,
each from run s7's placement, eight threads). Runs s9 to s9d used the flow
variant ``s9`` rebuilt from the tree stage; s11 used a scratch copy of the
project with the copies switched off, which is the committed hook.

The run
-------

``signoff 1.6d``, out folder ``build/signoff/s8-top-full`` (build folder
only). Checks that passed: lock, size, design, parasitics, placement,
corners, grid, constrained, exceptions, sdc, macros, bench (16 runs),
gatesim (24 runs), coverage, power, mutants, lvs (the GDS's metal and vias
traced to the cells' and partitions' pins). Routing passed on its own items
and failed only because its pending row ``gla_top:routing`` had nothing left
to hold (the row is removed). The misses:

============ =================================================================== ==========================
check        tool's line (shortened)                                             cause, below
============ =================================================================== ==========================
slack        hold/func/FF -65.9 ps, in_valid to u_input.pin_valid, 457 endpoints  edge leaves, port step
clocks       port_skew/func/SS 132.6 ps (at most 55.5), u_output.read_select[2]   edge leaves
clocks       slew/func/TT 304.45 ps (at most 60), u_input.pin_valid/CLK           port step
electrical   slew/func/SS 149 pins over, worst _11582_/A 0.651 ns (at most 0.32)  test_mode, scan enable
structure    unread_input reg_addr[0], reg_addr[1]                               configuration
structure    drivers: 107 nets, SPARE_G*_TIE and scan_out[0] to [3]              configuration; net names
crossings    421 crossings with no [[crossing]] entry                            configuration
equiv, rtl   4 of 805 macro inputs differ: u_lane0/scan_in[0] to [3]             chain order
ir           drop/VDD 3.2289 % (at most 2), 22.6 mV at u_lane0                   partitions' current
record       runs/signoff.csv has no row for gla_top                              not recorded yet
============ =================================================================== ==========================

DRC passed (``PASS drc 3 of 3 items passed, 6996 s``): the deck ran on 456
of the die's 2,278 windows, and 245,918 markers lie in 18 rules that stock
blocks break too, which are not judged. Most of those are the via-width
rules ``V5.M6.AUX.2`` (47,664 in the first 143 windows), ``V2.M3.AUX.2``,
``V7.M8.AUX.2`` and ``V4.M5.AUX.2``, at the multi-cut arrays of the top's
supply stacks from M2 to M7 and M7 to M8. ``levels`` is open only because
``gla_gate`` is (its ``tool:`` row). The run ended::

    figures: ... die_area_um2=2.2346e+05 core_area_um2=2.2238e+05 cell_area_um2=2831.5
             wire_length_um=5.7413e+05 power_mw=317.62 period_ns=1.111 setup_slack_ns=0.003906
             hold_slack_ns=-0.06591 ...
    SIGNOFF FAIL gla_top (not signed off): 19 passed; failed: equiv, rtl, structure, crossings,
             routing, ir, record; open: slack, clocks, electrical, levels

The bench's 16 runs took 41 s together (note of the bench check), with the
machine loaded by the run's other checks and a clock-tree run beside it;
the requirement is under 40 s. It is listed as a miss to measure again on
an idle machine.

Clock tree: the register tree's edge leaves
-------------------------------------------

At SS the registers on the register tree (``clk_regs``, 690 flops) arrived
between 865 and 1,081 ps, and the leaves at the die's edges were the late
ones (from the sign-off run's database and SPEF, a script of the run's
own)::

    clknet_leaf_46_clk_regs    14 flops  late 1071.0 ps  at (661.9, 176.9)   out_valid, out_last, ...
    clknet_leaf_16_clk_regs     4 flops  late 1080.8 ps  at (5.6, 293.9)
    clknet_leaf_74_clk_regs     5 flops  late  865.0 ps  at (312.7, 71.0)
    median flop on clk_regs              about 930 ps

The tree stage's own estimate already showed it (fast corner, s7's
``4_cts.odb``): leaves from 502 to 664 ps against a median of 547 ps. The
path to ``clknet_leaf_46_clk_regs`` runs up the centre column's trunk to
``clkbuf_3_7_1_clk_regs`` at (424.7, 320.4) and then through three buffers
that the net repair put on a 300 um wire round the north-east lane
(``max_length12036``, ``wire12035``, ``wire12034``): 160 ps at the fast
corner from the trunk's last buffer to the flops. The tree builder's
branch points sit in the centre column, where most of the top's flops are;
the few flops at the edges (input stage, output queue, spare groups) hang
on such wires. The port registers there were off the registers' mean by
up to 133 ps (sign-off allows 55.5), and the output queue's registers
(``out_data``) missed hold by 26 ps against the merge registers feeding
them.

The port register step of the tree hook then hung ``u_input.pin_valid`` and
``u_input.in_ready`` on ``clknet_leaf_8_clk_regs``, a net 180 um away, to
bring them nearer the mean: the unbuffered wire gave their clock pins
304 ps of slew at TT, and at FF their clock came 100 ps after the input
budgets' reference register, which is the input hold miss (-65.9 ps,
``in_valid`` to ``pin_valid``).

Tries
~~~~~

No net near the edge leaves arrives early enough, and a wire from the trunk
is as long as the path it would replace. The register tree's root, though,
sits behind about 230 ps (fast corner) of delay buffers that wait for the
partitions, so the tries fed late leaves from earlier points of that chain.
Each ran the tree stage and global routing from run s7's placement, in the
tree hook after the branch balance, keeping a change only if the summed
error of all leaves (flops times their offset beyond 15 ps, the larger of
the two corners', against the medians of the moment) fell. Early leaves got
delay buffers at their roots in every try.

======= ========================================== ======================== ==============
run     late leaves                                tree stage (setup, hold) global route
======= ========================================== ======================== ==============
s7      (before this work)                         -32.3, -42.6             0 overflow
s8      a path buffer fed from a net higher up     -29.2, -36.4             not run
s9      copy of the whole path for all 34          -40.9, -52.7             886 overflow
s9b     copies for the 2 port-register leaves      -48.7, -36.4             601 overflow
s9c     as s9b, no slew repair in the tree hook    -25.7, -36.8             465 overflow
s9d     repeater spine for the 2 port leaves       -41.4, -37.0             0, -108.0 setup
s11     none (early leaves only)                   -7.6, -65.9              0, -50.0 setup
======= ========================================== ======================== ==============

- s8: moving a buffer of the late leaf's own path to a net higher up that
  path brought some leaves in (``clknet_leaf_47``, 145 to 9 ps) but not
  ``clknet_leaf_46`` (94 ps): the added wire slows the higher net's other
  leaves too.
- s9: a copy of each late leaf's path (the same cells at the same places,
  from the root net down to the leaf buffer) fed from the chain net earlier
  by the leaf's offset. At the tree stage the leaves' spread fell from 162
  to 74 ps (fast) and from 227 to 73 ps (slow)::

      FLW-1032 34 leaf paths copied from the root chain on 11 taps, 9 leaf delay buffers, error 2322

  The copies repeat the tree's trunk, which runs up and down the column
  channels, where about 450 wires already pass the east channel's middle;
  the die's M5 and M7 demand rose by 13% and 12% and global routing failed::

      M5             1664322        107175            6.44%             1 /  3 / 537
      M7             1711096         64521            3.77%             0 /  3 / 287
      Total          9711995       1034638           10.65%             6 /  6 / 886

  A first version hung every copy's first buffer on the chain: 17 BUFx24
  inputs slowed the tree's root buffer for the clock gates by 75 ps at the
  fast corner. The copies then hung on one BUFx12 tap for each chain net.
- s9b and s9c: copies only for the two leaves that hold port registers
  (``clknet_leaf_46_clk_regs`` with ``out_valid`` and ``out_last`` at the
  east edge, ``clknet_leaf_14_clk_regs`` with ``pin_valid`` and
  ``in_ready`` at the west edge), 149.9 and 132.5 ps off to 36.1 and 42.7 ps.
  The east copy still climbs the east column channel to the north edge and
  back down. In s9c one overflow stayed at the gate's east face from the
  15th to the 30th iteration (a repair net from ``place9174`` north of the
  gate to ``wire11468`` at the east face), and the run ended with 465.
- s9d: a spine of BUFx24 repeaters every 60 um from a tap on the chain,
  along the gate's south face, up the nearer column channel and along the
  row channel to the leaf. It routed without overflow, but at the
  global-route estimate the two leaves came 70 ps (fast) and 120 ps (slow)
  before the median flop, although the tree stage had placed them within
  72 ps, and setup fell to -108 ps: the tree stage's clock-wire estimate
  (M5 resistance) and the router's differ too much on a 500 um spine.
- s11: no copy. It routed without overflow, the port register step moved
  nothing, and ``u_input.pin_valid``'s clock pin came at 25 ps of slew
  instead of 275 ps (global-route estimate), but the two port leaves stay
  late: 673.5 and 624.9 ps against a median flop of 562.4 ps (fast),
  1,141.0 and 1,082.3 ps against 993.1 ps (slow).

The tree hook as committed is run s11's (on the same tree database it gave
the same 12 leaves, ``FLW-1032 13 leaf delay buffers, error 13582``, as the
scratch copy that run s11 used): early leaves get delay buffers
(``flow/gla_top/clock_leaves.tcl``), and the port register step tries only
nets whose driver is within 60 um and none that gives the clock pin over
50 ps of slew. The edge leaves' lateness, and with it the port skew, is
open. A spine needs a delay estimate that holds from the tree stage to the
router, or its feed chosen after global routing.

Slew: test_mode and the scan enable
-----------------------------------

Of the 149 slew misses at SS, three are ``test_mode``'s own loads (651 ps)
and most of the rest are scan-enable pins of the input stage (540 ps) behind
a BUFx5 (``place10969``) that drives 70 of them over 91 um. The flow's own
estimate after global routing showed both (840 and 389 ps), after the slew
repair of that stage had run. ``test_mode`` is held at 0 by the functional
constraints, and the repair leaves a constant net; the scan-enable branch
was left by the setup and hold repair that runs after the slew repair. On
the global-route database, a slew repair with ``test_mode``'s case analysis
lifted took ``_11582_/A`` from 1,414 ps to 59 ps and ``place10967/A`` from
323 ps to 42 ps (placement estimate) and left two pins, both on clock nets
that the repair does not touch.

Fix: ``flow/gla_top/grt_finish.tcl`` runs the slew repair with
``test_mode``'s case analysis lifted after the global-route stage's timing
repair, then legalizes and routes the changed nets again, and reports the
misses left. In run s11 it found 13 slew misses after the stage's own
repairs and left none::

    [INFO RSZ-0034] Found 13 slew violations.
    [INFO RSZ-0038] Inserted 18 buffers in 13 nets.
    [INFO FLW-1041] No slew miss left at the global-route estimate

In the tree hook of run s9b the same repair had found 98 slew misses and
inserted 137 buffers in 99 nets; it was taken out of the tree hook again
for run s9c.

Configuration and netlist
-------------------------

- ``reg_addr[1:0]`` are ignored by the register port (interface, Ports), so
  they are listed as unread inputs with that reason; each spare group's two
  tie cells on one net are listed as the partitions list them.
- The register port's crossings are listed: the request and acknowledge
  synchronizers, the request fields and the read data as qualified by them,
  both resets' synchronizers, and the core reset into the partitions
  (scheme ``other``: each partition synchronizes it, which its own sign-off
  checks). A run of ``--only crossings,structure,equiv`` with these entries:
  crossings passed (8 of 8).
- ``scan_out[0]`` to ``[3]`` had two drivers in the written netlist: scan
  stitching moved the port behind the top's last flop and left the net from
  lane 1 with the port's name, so the netlist joined them. Stitching now
  renames that net; ``grt_finish.tcl`` renames any such net on a database
  stitched before (``FLW-1043 4 nets that carried a port's name without the
  port renamed`` in run s11). The scan shift simulation on that netlist
  (``make scan-gla_top``) failed on exactly those four chains and passed on
  the fifth::

      chain 0: length 14575, inverted 1, 261 bits checked, 124 errors
      ...
      chain 4: length 79, inverted 1, 14757 bits checked, 0 errors
      SCAN FAIL: 525 mismatches

- equiv and rtl compare the partitions' inputs with scan held off, and lane
  0's scan inputs came from the top's own flops in the layout but from the
  scan input pins in the RTL. ``[[inserted]]`` names top-level ports only
  (``u_lane0/scan_in*`` is refused: "matches no port of the final
  netlist"). Stitching now keeps the RTL's wiring through the partitions and
  puts the top's flops after the last partition
  (``scripts/scan/stitch_scan.tcl``; specification, Clocks, resets and
  modes). A scratch global placement of the top (variant s10) stitched the
  four chains so: ``FLW-0965 Chain 0 (clk): 757 flops, 4047 um between
  them, SPARE_G15_8 last, after the partitions``, and the trace found
  lane 0, lane 2, the gate, lane 3 and lane 1 ahead of the 757 flops of each
  chain. The routed databases of this record predate it.

Static drop at the top
----------------------

Sign-off adds each partition's own power (66.9 mW a lane, 44.2 mW the gate)
to its instance and solves the top's grid from the M9 pins. The current
file shows where that current enters: every partition's at nodes on its M6
pin straps at the instance's centre line (x = 126.966 um for lanes 0 and
2, 541.554 um for lanes 1 and 3), 4.0 to 4.7 mA a node, so the whole of a
lane's 96 mA leaves the top grid through the two M7 straps beside that line.
A partition draws its current through all 43 M7 straps over it. The
partitions' own runs pass their 1% (ir check), and the flow's own estimate of
the top alone read 0.78%. Whether a grid can meet 2% under the centre-line
model (the M7 straps beside each partition's centre line would need about
half their resistance) or the model is to be taken as the tool's limit is
open; the row ``gla_top:ir`` holds it.
