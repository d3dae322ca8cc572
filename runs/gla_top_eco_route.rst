Top: routing ECO on the base run
================================

The top's full sign-off run on the threshold-swap ECO database of its base
run (runs, gla_top_base) left setup at -36.2 ps (u_gate/feed_ready into the
feed stage), hold at -29.9 ps at FF in 400 endpoints, 8 slew misses at SS
and 5 clock pins over 60 ps of slew at TT. The top now takes the routing ECO
of the partitions (``make eco-route-gla_top``, variant ``eco_route``), and
sign-off, the scan simulation and the hand-off read its result. Every figure
below is from these runs, in build folders only, with the flow pinned at
eight threads.

What the edit step does
-----------------------

``flow/eco_route.tcl`` gained two things for the top.

- Setup. While the worst path is short of the 5 ps margin, each cell on it
  that is neither a register nor a partition tries every larger drive of
  its family and flavour, and the single trial that raises the design's
  worst slack most is kept, provided hold at FF through the cell stays
  above its floor. On the feed_ready path the enable tree's BUFx3 drove 47
  loads over a long wire (100 ps, 137 ps of slew) behind a BUFx5 with 42.
  Two moves were enough::

      [INFO FLW-1050] place8408 BUFx5_ASAP7_75t_SL to BUFx12f_ASAP7_75t_SL, worst setup slack -36.23 to -13.96
      [INFO FLW-1050] _10081_ NOR2x1_ASAP7_75t_SL to NOR2x2_ASAP7_75t_SL, worst setup slack -13.96 to 5.93

- Hold. The output queue's data registers sit on clock-gated branches that
  reach them about 108 ps before the output register's leaf at FF, and the
  output register's D input also ends setup paths from ``out_ready``, so a
  delay cell at D took setup below its floor on most bits. A delay cell
  now goes before the endpoint or, where that breaks setup, before the
  first gate input along the hold path that keeps setup above its floor,
  up to six cells an endpoint. The endpoint list was also capped at 200
  paths, which missed half of the 431 endpoints within 3 ps; the cap is
  now far above the endpoint count.

The first run of the new step placed two delay cells at partition inputs
(``u_gate/feed_data[105]`` and ``u_lane3/scan_en``) at the middle of the
partition, since the location of a pin was the middle of its instance. The
legalizer moved them outside, 160 um from the pin, and the final report
read -701.3 ps on ``u_feed.feed_data[105]`` to the gate with 1.06 ns of
slew. The location of a pin is now the middle of its own shapes, and the
step was run again; this record is of the second run.

Edit and routing
----------------

::

    [INFO FLW-0960] Routing ECO: 431 hold endpoints, 14 slew pins, 5 clock pins, worst setup slack -36.23

- 14 repeaters for slew (six BUFx6f, one BUFx3, seven BUFx16f), as chosen
  by the driver's cell.
- 680 delay cells (467 HB1, 29 HB2, 8 HB3, 176 HB4) for 411 endpoints,
  456 of them before an inner gate input.
- 274 endpoints without a cell, since every place took setup below its
  floor: 256 ``u_input.pin_data`` and the other stream input registers
  (``pin_scale``, ``pin_tag``, ``pin_last``, ``pin_valid``), two lane scan
  inputs and one output queue bit.
- One clock repeater kept (``u_input.word_scale[6]``) and four refused, each
  because it took hold at FF below its floor.

The routing step ran as one attempt: 2,630 markers after the first pass
and none after the seventh, 69 min at eight threads in all. The flow's final report
then read -21.9 ps of setup (u_output.out_data[79] to its pin, against the
flow SDC's reference register) and no slew, capacitance or fanout miss.

.. image:: gla_top_eco_route.png

The routing ECO database (``scripts/layout_image.tcl`` with ``HIGHLIGHT``
set to the ECO's cells): partitions grey, the top's cells blue, spare
groups red, and the ECO's delay cells and repeaters green, at the stream
inputs on the west edge and beside the output queue in the east column
channel.

Sign-off
--------

``signoff run signoff/gla_top.toml --only lock,design,size,equiv,structure,
crossings,placement,corners,parasitics,slack,clocks,electrical,sdc,
constrained,exceptions,power,gatesim -j 12`` (signoff 1.6d), out folder
``build/signoff/s10-top-timing``, on the routing ECO database. Every check
that it made passed except slack and clocks, and electrical, which failed
only on its pending row (removed)::

    OPEN  slack        39 of 42 items passed, 108 s
            fail setup/func/SS: -0.032343 ns (at least 0), in_data[22] to u_input.pin_data[22]$_DFF_P_/D; 157 of 6816 endpoints miss
            fail hold/func/FF: -0.01286 ns (at least 0), in_data[126] to u_input.pin_data[126]$_DFF_P_/D; 210 of 6775 endpoints miss
    PASS  gatesim      24 of 24 items passed, 188 s
    SIGNOFF FAIL gla_top (not signed off): 14 passed; failed: electrical; open: slack, clocks; not run: bench, coverage, mutants, rtl, ...

================================ ======================= ========================
figure                           ECO database (base)     routing ECO database
================================ ======================= ========================
setup at SS                      -36.2 ps, 14 endpoints  -32.3 ps, 157 endpoints
hold at SS                       -26.3 ps, 22 endpoints  +9.2 ps
hold at TT                       -26.8 ps, 257           +6.3 ps
hold at FF                       -29.9 ps, 400           -12.9 ps, 210
output setup at SS               +3.6 ps                 +3.2 ps
slew misses (SS / TT / FF)       8 / 7 / 13              0 / 0 / 0
clock-pin slew at TT             89.6 ps, 5 pins         97.9 ps, 5 pins
port skew at SS                  137.3 ps, 24 of 547     136.6 ps, 24 of 547
cell area                        2,859.8 um2             2,911.7 um2
placed cells                     16,647                  17,342
================================ ======================= ========================

Every setup and hold miss left is at a stream input register (150 and 197
``u_input.pin_data`` bits, the rest ``pin_scale``, ``pin_tag`` and
``pin_last``) but one output queue bit at FF. The feed_ready miss and the
output queue's hold are gone. The scan chains of the new netlist shift
clean (``make scan-gla_top``: SCAN PASS, 5 chains, 14,836 shift cycles),
and the floorplan check passes but the spare share (5.55%) with SLVT at
10.4% of 17,342 cells. A second run, ``--only routing,lvs,antenna -j 6``
(out folder ``build/signoff/s10-top-layout``), passed routing (6 of 6,
1,492 s) and LVS (7 of 7, 2,251 s), with antenna not applicable as before. DRC, static drop,
macros, bench, coverage, mutants and rtl were not run on this database, so
the DRC and static drop of the base run's sign-off (runs, gla_top_base) do
not yet stand for it, and no ``--record`` run was made.

Stream inputs
-------------

The stream input registers capture on the input stage's gated branch,
``u_input.u_pin_gate``, which hangs on the tree from the root through its
own delay buffers and two long repeated wires. The budgets' reference is a
register-tree flop behind the root's delay chain. On the threshold-swap ECO
database ``u_input.pin_data[55]`` is clocked 92 ps after the reference at
FF (621.0 against 529.3 ps) and 96 ps before it at SS (835.3 against
931.2 ps), because the chain's delay scales with the corner and the
branch's wires do not. With the stream window of 722 ps (max) and 0 ps
(min), hold at FF and setup at SS cannot both be met by delay cells, and
the edit step left 274 endpoints without one. It did give 240 stream
registers one HB1 that its own session read as keeping setup above 5 ps,
but sign-off reads the same paths about 47 ps slower, which turned 14
setup misses into 157. Loaded again with the same script's session setup
on the routed result, the path to ``u_input.pin_data[22]`` reads -35.8 ps
against sign-off's -32.3 ps, so the gap lies in the edit session itself:
there the net that a delay cell splits keeps the extracted network of the
old net, whose load pin it no longer holds (STA-1651 on reading it), and
the cell's new net has no wires, so the cell's input and output see almost
no wire. The edit step should judge setup on such nets with estimated
wires, or with a margin, before it is used again on the stream inputs. The
fix belongs in the tree: the input stage's clock gate should hang on the
register tree, so that its flops track the reference at every corner, and
the delay cells on the stream inputs should then go.

What was not done
-----------------

- The changes of the edit step were not run again on the partitions, whose
  results come from the script of commit 146271f. The setup loop and the
  inner hold places act only where those databases had misses, so they
  would take no action there; the clock step now comes after the hold step
  on the gate as well.
- The step's result is not remade when only ``flow/eco_route.tcl``
  changes: the Makefile rule follows the threshold-swap ECO's GDS, and the
  second run of this record was started by removing the old GDS.
