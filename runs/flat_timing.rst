Flat timing
===========

Sign-off times each level alone, and the top sees its partitions only
through their Liberty views. ``scripts/flat_timing.tcl`` times the whole
engine flat in OpenSTA: it reads the top's netlist and each partition's
netlist once, links ``gla_top``, reads each partition's SPEF once for every
copy under its instance path (``u_lane0`` to ``u_lane3``, ``u_gate``) and the
top's own SPEF, then reads the mode's SDC. Each corner and mode runs in a
session of its own, with the slow corner on the SS libraries and the fast
corner on the FF libraries of all three Vt flavours. Setup and hold are
judged at both corners.

Inputs are given by variable:

============ ===================================================================
variable     meaning
============ ===================================================================
``STAGE``    ``final`` (propagated clocks, every SPEF required) or ``placed``
``CORNER``   ``slow`` or ``fast``
``MODE``     ``func`` or ``shift``, which picks ``constraints/gla_top_MODE.sdc``
``NETLISTS`` the netlists of all three levels
``SPEFS``    ``MODULE=FILE`` for each level, for example ``gla_lane=...``
============ ===================================================================

The run fails on a missing or empty input, a cell without a Liberty view, a
loaded net without parasitics, a missing SPEF for any copy at the final
stage, an unconstrained endpoint, an unclocked register, a combinational
loop, and negative setup or hold slack. It prints the five worst endpoints
of every path group, and the full path of every group that fails.

``make flat-timing`` runs the four cases on every level's
``layout/final.v`` and ``parasitics/SS.spef`` or ``FF.spef`` from its own
sign-off run under ``build/signoff``. ``make flat-timing-placed`` writes
netlists and placement-estimated SPEFs from the three ``3_place.odb`` and
runs the four cases with ideal clocks. Its figures are estimates.

Workarounds
-----------

- OpenSTA passes no rising edge through an ICG whose SE is held at 1, so in
  shift mode every register behind a clock gate was untimed. The gate alone
  reported 14,338 unconstrained endpoints. The script takes the case value
  off ``scan_en`` and puts it on every other SE pin at 1, which leaves the
  gates free. The flat run then freed 1,060 gate pins and held 55,297 scan
  enables, and no endpoint was left unconstrained.
- Only the partitions' SDCs derate the SRAMs, so the flat run applies the
  same 10% to ``fakeram_256x128``.
- A driver without loads (spare outputs, unused scan inputs) has no
  parasitics and is not counted as bare.

Placed estimate
---------------

The top was not placed when the partitions were, so the first estimate used
the placed lane and gate (netlists and placement SPEFs) with the top's early
synthesized netlist, unbuffered and without parasitics::

    NOTE  placed data has no extracted parasitics and no clock tree, so every figure is an estimate
    pass  298034 leaf cells, 0 without a Liberty cell
    NOTE  no SPEF for gla_top, so their wires count as zero and annotation is not judged

============ ============ ============ ===================================
case         setup (ps)   hold (ps)    note
============ ============ ============ ===================================
slow, func   -1,667.2     -20.3        worst paths in the unbuffered top
slow, shift  +177.6       -20.3
fast, func   -94.0        -16.2
fast, shift  +659.3       -16.2
============ ============ ============ ===================================

The worst setup path runs through a NOR2xp33 with a fanout of 257 and a
slew of 3.9 ns in the top's synthesized netlist, so these figures say
nothing about the design yet. Hold is not repaired before the clock tree.

The run with the placed top (``3_place.odb`` of the top, with its own
placement SPEF) did not finish. It read all SPEFs and then ran for 36
minutes without output, and was stopped. Whether the top's SPEF, with the
partitions as hierarchical pins, or the annotation check is the cause was
not found. The flat run on placed data with every SPEF is therefore open.

Failing on bad inputs
---------------------

Each of these exits 1.

- ``make flat-timing-slow-func`` before any sign-off run::

      FAIL  missing or empty input build/signoff/gla_lane/layout/final.v

- The final stage with the lane's SPEF left out::

      FAIL  no SPEF for u_lane0, u_lane1, u_lane2, u_lane3

- The gate's placement SPEF with one loaded net removed::

      FAIL  parasitics on every loaded net (1 drivers bare, 504 more without loads) _44691_/Y

- The gate's SDC without its output delays::

      FAIL  594 unconstrained endpoints

- Slow corner, shift mode, with four HB4xp67 cells put in front of the
  worst endpoint in a copy of the top netlist. The path runs from ``rst_n``
  through the gate's ready logic into the top::

      FAIL  setup worst slack -204.3 ps, 1 endpoints below zero
      ...
           1    0.7   33.9  104.7  975.1 v hb_delay_1/Y (HB4xp67_ASAP7_75t_R)
           1    0.7   33.9  110.6 1085.7 v hb_delay_2/Y (HB4xp67_ASAP7_75t_R)
           1    0.7   33.9  110.6 1196.3 v hb_delay_3/Y (HB4xp67_ASAP7_75t_R)
           1    0.5   31.3  108.1 1304.4 v hb_delay_4/Y (HB4xp67_ASAP7_75t_R)

  The same case without the chain passed at +177.6 ps.
- The gate's placed data at the slow corner, with its SDC copied and
  ``set_max_transition 60 -clock_path [all_clocks]`` added. Without a clock
  tree the clock nets are unbuffered, so the register clock pins are far
  over::

      FAIL  clock-pin slew worst 19537.1 ps, limit 60 ps from gate_clock_slew.sdc, 8619 pins over

Clock-pin slew
--------------

No SDC of the project sets ``set_max_transition -clock_path`` today, so the
run prints that the clock-pin slew is not judged. When one does, the run
reads the slew at every leaf pin of the clock network at each corner and
mode, and fails where one is over the smallest such limit in any level's
SDC of that mode.

Found on the way
----------------

The gate alone in shift mode misses setup by 3,250 ps from ``rst_n`` to
``feed_ready``. Under ``test_mode`` the reset reaches the ready gating
directly, and the gate's shift SDC bounds the reset to 1,111 ps while
``feed_ready`` has a 4 ns output delay. In the flat run that output is
internal and the path passes.

Final data
----------

The first run on final data read the partitions' recorded sign-off runs
(their routed ECO databases) and the top's first full sign-off run (run s7's
threshold-swap ECO database), with their netlists and their ``SS.spef`` and
``FF.spef`` (the names hold). ``make flat-timing FLAT_RUNS=...`` on folders
linking those runs:

============ ============ ============ =====================================
case         setup (ps)   hold (ps)    worst
============ ============ ============ =====================================
slow, func   -30.3        -5.1         in_data to u_input.pin_data (setup)
slow, shift  +688.3       -5.1         u_output.buffer_2_data[211] (hold)
fast, func   +149.5       -41.4        in_valid to u_input.pin_valid (hold)
fast, shift  +879.6       -37.5        stream inputs, output queue (hold)
============ ============ ============ =====================================

Every case also failed the annotation::

    FAIL  parasitics on every loaded net (2029 drivers bare, 9319 more without loads) test_mode u_gate/_65112_/B ...

The 2,029 are the nets that cross a partition's edge. Each has its top part
in the top's SPEF and its inside part in the partition's, and OpenSTA keeps
them as two networks, so a driver sees only its own side's wire. The flat
figures therefore leave out the far side's wire on those nets. Joining the
two parts (or extracting the engine flat) is open.

The hold misses are the top's own (stream inputs, output queue). The setup
miss at the stream inputs, where the top's sign-off run met setup, is not
traced yet. Flat, the constraints' mean runs over every register of the
engine, the partitions' included, which moves the budgets' reference.

The second run on final data (runs, gla_top_base) read the top's full
sign-off run of its base run's ECO database with the same partition runs:
setup -30.6 ps at SS (func, in_data[168] to u_input.pin_data, 234
endpoints), hold -26.3 ps at SS and -29.9 ps at FF (the output queue,
as in the top's own sign-off run), and the annotation again failed on the
2,019 nets across a partition's edge. Shift mode met setup (+630.5 and
+855.6 ps).

Not checked
-----------

- ``make flat-timing`` has not passed on final data (either run above).
- In ``sta`` the mean clock arrival of the SDC counts the SRAM clock pins,
  which sign-off in OpenROAD leaves out. At 34 SRAMs among over 55,000
  registers the effect is small.
