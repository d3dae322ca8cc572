Flat timing
===========

Sign-off times each level alone, and the top sees its partitions only
through their Liberty views. ``scripts/flat_timing.tcl`` times the whole
engine flat in OpenSTA: it reads the top's netlist and each partition's
netlist once, links ``gla_top``, reads the top's own SPEF, then each
partition's SPEF once for every copy under its instance path (``u_lane0`` to
``u_lane3``, ``u_gate``), then the mode's SDC. Each corner and mode runs in a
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
``SPEFS``    ``NAME=FILE`` for each level (``gla_lane=...``), or for one copy
             (``u_lane0=...``), which then takes it over its module's
============ ===================================================================

The run fails on a missing or empty input, a ``SPEFS`` entry that names
neither a module nor a copy, a cell without a Liberty view, a loaded net
without parasitics, a missing SPEF for any copy at the final stage, an
unconstrained endpoint, an unclocked register, a combinational loop, and
negative setup or hold slack. It prints the five worst endpoints of every
path group, and the full path of every group that fails.

``make flat-timing`` runs the four cases on every level's
``layout/final.v`` and ``parasitics/SS.spef`` or ``FF.spef`` from its own
sign-off run under ``build/signoff`` (or the folder in ``FLAT_RUNS``). The
SPEFs are stitched first, so that each net across a partition's edge is one
network (see below). ``make flat-timing-placed`` writes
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

The 2,029 are pins on the nets that cross a partition's edge. Each such net
has its top part in the top's SPEF and its inside part in the partition's,
and the run kept only the top's part (cause and fix in the next section).
The flat figures therefore leave out the partition side's wire on those
nets.

The hold misses are the top's own (stream inputs, output queue). The setup
miss at the stream inputs, where the top's sign-off run met setup, is not
traced yet. Flat, the constraints' mean runs over every register of the
engine, the partitions' included, which moves the budgets' reference.

The second run on final data (runs, gla_top_base) read the top's full
sign-off run of its base run's ECO database with the same partition runs:
setup -30.6 ps at SS (func, in_data[168] to u_input.pin_data, 234
endpoints), hold -26.3 ps at SS and -29.9 ps at FF (the output queue,
as in the top's own sign-off run), and the annotation again failed on the
nets across a partition's edge (2,019 pins). Shift mode met setup (+630.5
and +855.6 ps).

Nets across a partition's edge
------------------------------

Every net that crosses a partition's edge has two parts, the top's wire in
the top's SPEF and the partition's wire in the partition's, and both end in
a node at the partition pin. We probed how OpenSTA 3.1.0 holds them on two
such nets of the final data: ``net9838`` from ``place9844/Y`` in the top to
``u_lane0/input163/A``, and ``u_lane0/res_data[5]`` from
``u_lane0/output379/Y`` to ``_07512_/A2`` in the top.

OpenSTA files the parasitics of a net under the highest net of the
hierarchy, wherever the driver sits, so ``report_net u_lane0/step_first``
shows the same wire as ``report_net net9838``. A ``read_spef -path`` adds
its part to what that net already holds, but a ``read_spef`` without a path
replaces it. The script read the copies first and the top last, so the
top's SPEF threw away every partition part of a crossing net. The driver
then saw the top's wire alone, each load inside the partition was missing
from it (a partially unannotated driver), and such a load got the driver's
own slew and no wire delay.

======================================== ========= ========== ======================
SPEFs read, for ``net9838``              wire (fF) stage (ps) ``place9844/Y``
======================================== ========= ========== ======================
the top's alone                          17.34     31.1       partially unannotated
the lane's, then the top's (old order)   17.34     31.1       partially unannotated
the top's, then the lane's               17.99     50.6       annotated
one stitched ``*D_NET``                  17.99     50.6       annotated
======================================== ========= ========== ======================

The stage is that of ``u_lane0/input163`` on a path through the net, wire
included, at the slow corner. Inside one ``*D_NET``, OpenSTA takes an
internal node as part of the net only when the node carries that net's own
name. Named after the partition's net instead (``u_lane0/step_first:7``),
the nodes were read without a warning, but their coupling capacitance was
lost (17.87 fF, 50.1 ps).

Fix
~~~

``scripts/stitch_spef.py`` writes a copy of the top's SPEF in which each
crossing net is one ``*D_NET``. It holds the top's part as extracted, then
each copy's part with its pins named under the copy's instance path
(``u_lane0/input163:A``) and its internal nodes renumbered into the top
net's own from the next thousand (node 7 of the lane's ``step_first``
becomes ``*2927:1007``). The parts meet at the partition pin node, whose two
capacitances are added, and the total capacitance is the sum of the parts'.
A reference from one joined part to a node of another gets the same new
name. For each copy the stitch also writes the partition's SPEF without the
nets that were joined, and a list of the files in the form ``SPEFS`` takes.
All other lines are copied as they are, and a value that was not added keeps
its text. The Makefile stitches each corner once under
``build/flat/stitched``, and the script now reads the top's SPEF first.

On the final data the stitch joined 1,830 top nets with 2,450 copy parts
(749 of the gate and 425 or 426 of each lane) in about 20 s a corner. Only
``u_lane3`` has its ``res_last`` connected in the top, so the other three
lanes keep their own ``res_last`` net, and OpenSTA still warns that it is
not connected outside (Warning 1655), as before.

The stitch stops with the file and line on a line it does not read, a name
missing from a name map, units of different value, a different divider,
delimiter or design flow, a file whose design is not the module given, a
top pin on a port that the partition lacks or that has the other direction,
a port whose net has no ``*D_NET``, a partition net that would join two top
nets, and a part that shares any node but its pin with the top's.
``make flat-stitch-selftest`` gives it three broken copies of the inputs
and passes only if each is refused with its own message::

    SPEF STITCH FAIL: mismatched units: *C_UNIT 1 FF in build/flat/selftest/gate_units.spef, 1 PF in build/flat-runs9/gla_top/parasitics/SS.spef
    SPEF STITCH FAIL: build/flat/selftest/top_pin.spef line 516932: unknown pin u_gate/feed_scale[7]_renamed, since build/flat-runs9/gla_gate/parasitics/SS.spef has no port feed_scale[7]_renamed
    SPEF STITCH FAIL: build/flat-runs9/gla_top/parasitics/SS.spef line 556495: top net feed_data\[121\] reaches u_gate/feed_data[121], but no *D_NET of build/flat/selftest/gate_net.spef has the port

The annotation check had a gap of its own. It took a name as without loads
when ``get_pins -of_objects`` found no input pin on its net, and that query
sees only the net's own level of the hierarchy. A driver inside a partition
whose loads are all in the top therefore passed as load-less. The check now
follows the net's connected pins across the hierarchy. Given the top's
parts alone (the extracted top SPEF with the stitched copies), it finds
3,674 bare pins, where the old check reported 2,019.

Results
~~~~~~~

The four cases of ``make flat-timing FLAT_RUNS=build/flat-runs9``, on the
same runs as the second run above, gave these figures in ps, with the count
of failing endpoints in parentheses:

============ ============= ============= ============ ============
case         setup before  setup after   hold before  hold after
============ ============= ============= ============ ============
slow, func   -30.6 (234)   -85.4 (556)   -26.3 (22)   -26.3 (22)
slow, shift  +630.5        +630.5        -26.3 (22)   -26.3 (22)
fast, func   +136.6        +90.7         -29.9 (177)  -29.9 (133)
fast, shift  +855.6        +855.6        -29.9 (179)  -29.9 (133)
============ ============= ============= ============ ============

Before, every case failed the annotation (2,019 pins bare, 9,312 more
without loads). After, every case passes it::

    pass  parasitics on every loaded net (0 drivers bare, 7657 more without loads)

============ ============================================ ========================
case         worst setup endpoint after                   worst hold endpoint
============ ============================================ ========================
slow, func   ``u_lane0`` state row flop ``stored[175]``   ``u_output.out_data[76]``
             (SI, from ``scan_in[1]``)
slow, shift  ``u_reg_file.read_data[6]``                  ``u_output.out_data[76]``
fast, func   ``u_lane0/SPARE_G36_8`` (SI)                 ``u_output.out_data[65]``
fast, shift  ``u_reg_file.read_data[6]``                  ``u_output.out_data[65]``
============ ============================================ ========================

Before, the worst setup endpoints in functional mode were
``u_input.pin_data[168]`` (slow) and ``u_input.pin_valid`` (fast). The
other endpoints are unchanged. Setup TNS at the slow corner in functional
mode went from -1,862.3 ps to -20,052.3 ps. The 556 failing endpoints of
that case fall into four groups:

======================================= =========== ==========
endpoints                               count       worst (ps)
======================================= =========== ==========
``u_input`` registers (stream inputs)   271         -75.2
``u_output`` registers                  258         -53.3
``u_feed`` registers                    23          -48.9
``u_lane0`` flops at ``scan_in[1]``     4           -85.4
======================================= =========== ==========

The joined wires move setup in two ways. The scan inputs now carry their
wire from the top's buffer into the lane. On the worst path ``wire4796``
drives 38 fF and 3.1 kOhm of wire to ``u_lane0/hold13645``, whose stage now
takes 130.1 ps, where the old run gave that load no wire delay::

     1   38.5   18.8   33.3 1723.2 v wire4796/Y (BUFx16f_ASAP7_75t_SL)
     1    0.6   18.8  130.1 1853.3 v u_lane0/hold13645/Y (BUFx2_ASAP7_75t_R)

The clock nets into the partitions carry their wires too.
``clock_delay_49`` now drives 19.5 fF instead of 4.5 fF, and the clock of
``u_lane1`` reaches ``clkbuf_regs_0_clk`` 39.9 ps later (786.9 ps against
747.0 ps). The SDC takes its outside reference from the mean clock arrival
over all registers, most of them in the lanes, so the input delays start
later as well (1,012.4 ps against 967.7 ps on the reported paths). The
stream inputs lost about 45 ps that way with no change to their own wires
(``u_input.pin_data[168]`` went from -30.6 to -75.2 ps). The ``u_output``
and ``u_feed`` misses are new and were not traced.

Without the stitch, the original SPEFs read in the new order give OpenSTA's
own join. At the slow corner in functional mode it gave the same worst
slacks, endpoints and counts as the stitched files, but setup TNS of
-20,050.2 ps against -20,052.3 ps, and slews up to 11.9 ps lower at the
6,159 pins of the crossing nets. We traced one such net, the gate's
``scan_out[0]`` into ``u_lane3``. In a part read with ``-path`` OpenSTA
drops, without a warning, every coupling capacitor on the partition's port
node, here 1.59 fF of the net's 45.83 fF. The stitched net keeps them, so
the stitch stays even though the read order alone joins the parts.

Not checked
-----------

- ``make flat-timing`` has not passed on final data. With the joined wires
  it fails setup at the slow corner in functional mode and hold at both
  corners.
- The stitch reads single values only (no min:typ:max triplets). It is
  meant for the script's own reading, which grounds every coupling
  capacitor. With ``read_spef -keep_capacitive_coupling`` the copies' files
  would still name nodes of the nets that moved into the top's file.
- Coupling between the top's wires and a partition's wires is in neither
  extraction and is still missing.
- At each partition pin the two extractions' capacitances are added.
  Whether both counted the pin shape was not checked.
- The ``SS.spef`` and ``FF.spef`` of these sign-off runs are the same file,
  so both corners time the same RC.
- The placed cases were not run again. They still read unstitched SPEFs,
  which the new read order now joins in OpenSTA itself, less the coupling
  on port nodes.
- In ``sta`` the mean clock arrival of the SDC counts the SRAM clock pins,
  which sign-off in OpenROAD leaves out. At 34 SRAMs among over 55,000
  registers the effect is small.
