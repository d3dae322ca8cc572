Gate sign-off, first full run
=============================

The first full ``signoff run signoff/gla_gate.toml`` was made on the gate's
routed database of the last partition route (``6_final.odb`` and GDS of the
flow at commit d38ced3). It ended in 47 minutes with SIGNOFF FAIL and 22
checks passed::

    SIGNOFF FAIL gla_gate (not signed off): 22 passed; failed: gatesim, rtl, structure, crossings, slack, record

Passed, with their figures: placement, grid, size, design, equiv, LVS (metal
and vias traced to the cells' pins, no device extraction on this kit),
macros, electrical, parasitics, corners, bench, routing, coverage (99.8%
lines, 99.7% branches), exceptions, constrained, clocks, SDC, power
(44.1 mW, 33.3 mW of it the SRAMs' Liberty figure, an estimate), DRC (no
violation; the kit's stock deck gives 24,334 markers, which the check
allows as a stock block's), mutants (90% and 100% of control) and static IR
drop (0.61%, against 1% for a partition).

================================ ============ ============ ============
corner                           setup (ns)   hold (ns)    mode
================================ ============ ============ ============
SS                               +0.0327      +0.0206      func
TT                               +0.1472      +0.0069      func
FF                               +0.2152      -0.0002      func
SS                               +5.5687      +0.0206      shift
FF                               +5.7512      -0.0002      shift
================================ ============ ============ ============

Clock latency 336 ps at SS, skew 101 ps, port-register skew 24 ps, clock
slew 26.9 ps.

Misses and what followed
------------------------

- structure: every spare group has a tie-low cell in its gate row and one in
  its flop row, on one tie net, so each of the 84 tie nets has two drivers::

      fail drivers: 84 nets with drivers that can fight not listed under [[allow]] what = "drivers": SPARE_G0_TIE, ...

  Both drivers always pull low. Listed under ``[[allow]]`` with that
  reason, in both partitions' configurations.
- crossings: the raw ``rst_n`` reaches the two stages of the reset
  synchronizer::

      fail unlisted/func: 2 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_reset_sync.stage2_n (clk)

  Listed as a reset crossing in the functional mode, in both partitions.
- gatesim: every run failed at the first clock edge in the lane's
  state-row assertion, in lanes that the bench keeps as RTL::

      [1000] %Error: lane_row_check.sv:47: Assertion failed in gla_top_tb.dut.u_lane3.u_row_check...

  Gate-level runs start from random states, and the lane's reset takes an
  edge to act, so the checker judged its own random start state. The
  lane's two checkers now check only after a reset has acted. A rerun of
  design, bench and gatesim on the same netlists passed all 20 runs.
- rtl: 432 of 8,479 registers' next states differed from the RTL, all in
  ``u_log.ring``, and 324 netlist registers had no partner. Synthesis
  turned the 32-entry prefix-sum ring (an array of 54-bit words) into eight
  words of 216 bits, named ``ring[0..7][0..215]``, so netlist names such as
  ``ring[2][0]`` matched a different RTL entry. The equivalence of the
  synthesis and final netlists and all gate-level runs passed. The ring is
  now one vector, so that every flop keeps the name of its RTL bit. A probe
  of the same check on the lane's tree database (``--only rtl``) failed the
  same way in the dot array's pipeline arrays (244 registers differ, 741
  unpartnered), and those arrays are vectors now as well. Both partitions
  are taken again from synthesis.
- slack: one hold miss at FF in both modes, on a scan path::

      fail hold/func/FF: -0.000174 ns (at least 0), u_log.ring[6][201]$_DFF_P_/QN to u_log.ring[4][209]$_DFF_P_/SI

  The flow's own final report gave 8 hold misses to -4.2 ps, with the SPEF
  read once for both corners. The flow's hold margin is now 10 ps in place of
  5, for the new runs.
- record: no row in runs/signoff.csv, since the run was not recorded.

Timing ECO on the routed database
---------------------------------

A scripted ECO with new cells (hold repair with a 5 ps margin, 59 buffers,
their 118 nets unrouted again, incremental global and detailed route) was
tried on this database. Its extraction gave the same worst slacks as
sign-off (+32.03 ps setup, -0.17 ps hold), but the detailed route did not
converge::

    Completing 30% with 630763 violations.
    elapsed time = 00:13:48, memory = 18845.22 (MB).

A second try locked every placed cell before the incremental global route
stopped at the same count in the same place. A detailed route of the
untouched database in a fresh session had no marker up to 20% of its first
pass, where it was stopped for time. The cause was not found, and that
script was not kept.

Second full run, on the rebuilt gate
------------------------------------

.. image:: gla_gate_route.png

The rebuilt gate's final database (``scripts/layout_image.tcl``): the six
SRAMs in their band (grey), the logic region with its fill (blue) and the
spare groups (red).

The gate was taken again from synthesis with the ring as one vector, a hold
margin of 10 ps and M2 and M3 freer in global routing (runs,
partition_route). Its detailed route ended clean after seven passes and the
flow's final report read +2.6 ps setup with 2 hold misses. The full run
(``--record``, figures in ``runs/signoff.csv``) took 27 minutes::

    SIGNOFF FAIL gla_gate (not signed off): 24 passed; failed: rtl, slack, electrical

Structure, crossings and gate-level simulation now pass. DRC has no
violation (24,316 stock markers), LVS and equivalence pass, static IR drop
is 0.48%, power 44.1 mW (33.3 mW of it the SRAMs' Liberty figure),
coverage 99.8% of lines and 99.7% of branches, mutants 90% and 100% of
control. Clock latency is 368 ps at SS, skew 120 ps, port-register skew
34 ps.

================================ ============ ============ ============
corner                           setup (ns)   hold (ns)    mode
================================ ============ ============ ============
SS                               -0.0020      +0.0278      func
TT                               +0.1259      +0.0125      func
FF                               +0.1954      -0.0008      func
SS                               +5.5340      +0.0278      shift
FF                               n/a          -0.0008      shift
================================ ============ ============ ============

- slack: one setup miss at SS, ``feed_valid`` to the clock-gate enable
  ``u_head_gate.u_icg/ENA`` (-2.0 ps), where the flow's own timing reads
  +23 ps. The port's input delay counts from the clock arrival of a ring
  flop (398 ps at SS) in sign-off's timing. Why the flow reads the port
  30 ps earlier was not traced. One hold miss at FF in both modes,
  ``g_lanes[0].u_port.last`` to ``last_taken`` (-0.8 ps).
- electrical: 34 pins over the 320 ps slew limit at SS (worst 331 ps),
  35 at FF (343 ps). Every one is a load of ``net5942``, which a placement
  buffer (BUFx10, LVT) drives to 104 sinks.
- rtl: 659 of 8,442 registers' next states are not proved. The ring is
  gone from the list. The registers now named are the sequencer's phase,
  which synthesis re-encoded one-hot (``u_sequencer.phase[0..6]`` exist only
  in the netlist), the rescale units' mode registers, and the registers whose
  next state depends on them (operand words, first_half, head and spare
  words). Re-encoded state machines are to be kept from synthesis (Yosys
  ``synth -nofsm``) at the next build.

Threshold ECO
-------------

``flow/eco_vt.tcl`` (``make eco-LEVEL``) swaps cells between the kit's
threshold flavours, which share their layout but the implant, so no wire
moves. On the rebuilt gate it read the project's SDC again on the routed
clock, swapped the slew drivers and the cells of paths under 5 ps of setup
slack to a faster flavour, and one cell of each hold path under 3 ps to a
slower one, putting it back if setup then failed::

    [INFO FLW-0958] Threshold ECO: 5 cells swapped
    worst slack max 22.95
    worst slack min 3.32

Sign-off's slack and electrical checks on that database (a scratch
configuration naming its ``6_1_fill.odb``, ``--only slack,electrical``)::

    PASS  slack        39 of 39 items passed, 433 s
    fail slew/func/SS: 10 pins over; worst _52581_/B 0.322 ns (at most 0.32)
    fail slew/func/FF: 35 pins over; worst _52581_/B 0.3406 ns (at most 0.32)
    figures: period_ns=1.111 setup_slack_ns=0.02758 hold_slack_ns=0.003318

Setup (+27.6 ps) and hold (+3.3 ps) are met there. The SLVT driver leaves
the slew 2 to 21 ps over, so that net needs a split or a larger driver,
which takes routing.

The flow then wrote the ECO's final report and GDS (``do-6_report do-gds``
in the variant ``eco``; the final report reads +23.75 ps setup, 10 slew
misses and 2 hold misses with the SPEF read once for both corners), and a
full sign-off run was made on it with a scratch copy of the configuration
naming ``eco/6_final.odb`` and ``eco/6_final.gds``::

    SIGNOFF FAIL scratch_gate_eco (not signed off): 25 passed; failed: rtl, electrical, record

Slack, DRC, LVS, equivalence, gate-level simulation and every other check
pass there, and the record error only says that the scratch name has no row
in ``runs/signoff.csv``. The gate's own configuration still names the
rebuilt database, because ``make signoff`` does not build the ECO variant
yet.

Scan
----

``make scan-gla_gate`` passes on both routed netlists (4 chains of 2,136 to
2,137 flops, 2,393 shift cycles, no error), and the floorplan and chain
check passes on the rebuilt ``6_final.odb`` (54.0%, SLVT 3.8% of 46,907
cells, spares 1.85% with every site covered, 4 chains holding all 8,545
scan flops).

Third build: state machines kept, slew margin, ECO in the flow
--------------------------------------------------------------

The gate was taken again from synthesis with ``synth -nofsm`` and a 20%
slew margin for repair (commit cc5948f), then through ``make eco-gla_gate``,
which now runs after routing as a file-based stage and is the level's
result. Flow figures: 40,302 cells at synthesis (13,562 um2); tree +3.79 ps
setup, +10.0 ps hold; global route +0.25 ps, no overflow, 810 hold buffers,
-3.2 ps hold on an SRAM address pin; detailed route 14,664, 1,791, 1,226,
43, 8, 8, 0 markers in seven passes; final +0.34 ps, no slew, cap or fanout
miss. The ECO crashed once (signal 11 in ``PathExpanded``: a timing update
had freed the path objects; fixed in commit efcb4e4) and then swapped 12
cells: setup +7.94 ps, hold -4.83 ps in the flow's own timing.

``signoff run signoff/gla_gate.toml -j 6 --record`` on the ECO database
(figures in ``runs/signoff.csv``) took 31 minutes::

    OPEN  slack        36 of 39 items passed
      fail setup/func/SS: -0.003027 ns, feed_valid to u_head_gate.u_icg/ENA; 1 of 17773 endpoints miss
      fail hold/func/FF: -0.004827 ns, g_lanes[1].u_port.op_data[122]$_DFF_P_/QN to u_log.sum_high_b[18]$_DFF_P_/SI
      fail hold/shift/FF: -0.004827 ns, (same link)
    FAIL  clocks       8 of 10 items passed
      fail slew/func/TT: 70.991 ps (at most 60), g_lanes[1].u_port.last$_DFF_P_/CLK; 1 of 8541 pins over
    FAIL  electrical   13 of 14 items passed
      fail pending/*: nothing fails under the pending row gla_gate:electrical: remove the row
    OPEN  rtl          4 of 6 items passed
      fail registers: 3135 of 8442 registers' next states differ from the RTL: g_key_scales[0].scales[0], ...
      fail macros: 4 of 834 macro inputs differ from the RTL: g_buffers[1].u_keys.u_macro/addr_in[6], ...
    figures: synth_cells=40296 cell_area_um2=6888.6 power_mw=44.191 setup_slack_ns=-0.003027 hold_slack_ns=-0.004827
    SIGNOFF FAIL gla_gate (not signed off): 23 passed; failed: clocks, electrical; open: rtl, slack

What this run settled and what it left:

- Slew: no pin is over its limit any more; the electrical failure is only
  the stale pending row, which is removed.
- rtl: the check passed on the scan-inserted floorplan database of this
  build (6 of 6, 462 s, before any layout step), where the previous build
  failed on one-hot re-encoded state. On the final database it reports
  3,135 registers whose next states differ, 4 SRAM address inputs, and
  unmatched ``first_half`` registers, while ``equiv`` proves that final
  netlist equal to the synthesized one. The cause is not traced; the row
  stays open.
- Slack: one setup endpoint at -3.0 ps, where the flow's own timing reads
  positive, and one hold link on a scan path at -4.8 ps at FF, whose cells
  have no slower flavour left. A delay cell needs an incremental route,
  which diverged when tried in the previous session.
- Clocks: one clock pin at 71 ps slew at TT against 60 ps, new in this
  build.
- Passed: DRC, LVS, equivalence, gate-level simulation (20 of 20), IR drop,
  power 44.2 mW, routing, crossings, structure, bench, coverage, mutants.

rtl check by stage
------------------

The ``rtl`` check was run alone (``--only rtl``, two threads each) on the
databases of the third build in stage order, with scratch configurations
that differed from the gate's only in the database:

======================================== ======================================
database                                 rtl
======================================== ======================================
scan flops swapped in (floorplan)        PASS, 6 of 6, 396 s
spare groups added (floorplan end)       PASS, 6 of 6, 402 s
chains stitched (first global placement) FAIL, 3,135 registers, 4 macro inputs
placement, clock tree, routing           FAIL, same items (same points list)
======================================== ======================================

The netlists of the last passing and the first failing database were
written and compared instance by instance. They differ only in the scan
connections: all 8,539 SI pins are rewired from the flop's own output to
the previous flop of its chain, the 168 spare flops' outputs join the
chains, and the four ties on ``scan_out`` are removed. No master, D, clock
or SE pin changes, and every SE pin stays on ``scan_en``, which the check
holds at 0, where the scan flop's next state is its D input alone.

The registers reported are those that synthesis merged or renamed (the
rescale units' ``mode_*`` registers merged across the four units, ``item_*``
bits merged into one, ``u_sequencer.pair_open``) and their fan-out cone.
With the spare flops taken out of the chains in a copy of the database,
the failing set changed (670 registers, no macro input). The verdict thus
follows the SI wiring, which has no effect in the mode that the check
compares, so we list the row as a fault of the tool. The check that stands
in is the same ``rtl`` check on the floorplan database above, with
``equiv``, which proves the final netlist equal to the synthesized one.

Fourth run: ECO with the SDC read last
--------------------------------------

The threshold ECO was run again on the same routed database with the SDC
read after the routed clock and parasitics (runs, partition_eco). It swapped
2 cells, among them the AND3 on the ``feed_valid`` path. The full sign-off
run on the new ECO database (``signoff run signoff/gla_gate.toml -j 4``)::

    PASS  electrical   13 of 13 items passed, 694 s
    OPEN  slack        37 of 39 items passed, 695 s
      fail hold/func/FF: -0.004827 ns (at least 0), g_lanes[1].u_port.op_data[122]$_DFF_P_/QN to u_log.sum_high_b[18]$_DFF_P_/SI; 1 of 17772 endpoints miss
      fail hold/shift/FF: -0.004827 ns (same link)
    OPEN  clocks       8 of 10 items passed, 1124 s
      fail slew/func/TT: 70.991 ps (at most 60), g_lanes[1].u_port.last$_DFF_P_/CLK; 1 of 8541 pins over
    PASS  drc          3 of 3 items passed, 1921 s
    OPEN  rtl          4 of 6 items passed, 2135 s
    figures: ... setup_slack_ns=0.015265 hold_slack_ns=-0.004827 ...
    SIGNOFF OPEN gla_gate (not signed off): 25 passed; open: rtl, slack, clocks

Setup is met at every corner and mode (+15.3 ps at SS). What is left is the
hold link and the clock pin, both of which need a new cell and routing
(runs, partition_eco), and the rtl check's fault (above).
