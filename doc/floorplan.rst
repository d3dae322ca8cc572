Floorplan
=========

The engine is hardened in three levels. The lane is placed four times and
the gate once, and the top joins them with its own logic in the channels and
the centre column. Every outline is sized from the level's first synthesis
and its utilization target, and the scripts in ``flow/`` place macros, pins
and keep-outs by querying the netlist, so the figures below follow the
netlist when it changes.

Sizes
-----

Utilization counts the synthesized standard cells and the SRAMs over the
core. The core sits two rows (0.54 um) inside the die, so that the outermost
supply rails still meet the straps.

======== ================ =========== =========== ================= ===============
level    synthesized area utilization shape       core (um)         die (um)
======== ================ =========== =========== ================= ===============
lane     about 17,540 um2 52%         3:2         225.13 x 149.85   226.21 x 151.17
gate     13,945 um2       54%         square      161.68 x 161.68   162.76 x 162.76
======== ================ =========== =========== ================= ===============

The lane's RTL is still changing, so its area and outline move with each
synthesis. The figures are those of the latest lane floorplan. The
synthesized area includes the SRAMs (1,404.5 um2 each, seven in the lane
and six in the gate). The cell counts are in the runs table.

Lane
----

The seven SRAMs stand in one row along the lane's south edge, which is the
long edge away from the top's centre line once the lane is mirrored into its
quadrant. Each is turned R180, so its pins face east into its own 10 um pin
channel and its read data pins sit at the top, next to the logic that flops
them. The row takes 7 x (16.72 + 10) = 187.0 um of the 225 um core, and
the strip east of it joins the logic region above. The channel east of the
last SRAM opens onto that strip, so it shares the strip's rows and only
limits cell density to 30%.

From west to east the row holds the query tile, the four state banks and the
key and value tiles. The state banks stay in the middle, under the dot-product
array and the state pass, and the key and value tiles sit nearest the
operand pins.

The logic region is the full width above the SRAMs (149.9 - 84.0 - 0.3 =
65 um tall) and the 38 um strip east of the row.

All lane pins are on the east edge, in its upper half, which faces the gate
and the centre line in every quadrant:

================================ ===================
ports                            east edge, from
================================ ===================
``op_*``                         78% to 100% of the height
``step_*``, clock, reset, scan   70% to 78%
``res_*``                        50% to 70%
================================ ===================

Gate
----

Two rows of 84 um SRAMs do not fit in 162 um, so the six stand upright in one
band along the south edge, each turned R180 with a pin channel to its east.
The band leaves (161.68 - 6 x 16.72) / 6 = 10.2 um for each channel. From west
to east it holds buffer A's two log-gate SRAMs and its raw-key SRAM, then
buffer B's in mirror order, so that the keys and log gates that the rescale
reads together stand side by side.

The logic forms one region north of the band, about 77 um tall. Its faces
carry the pins:

=================== ===================== ==========================
face                ports                 reason
=================== ===================== ==========================
west, upper half    ``lane0_op_*``        lane 0 is north-west
west, lower half    ``lane2_op_*``,       lane 2 is south-west, the
                    ``feed_*``            feed arrives on the
                                          middle channel
east, upper half    ``lane1_op_*``        lane 1 is north-east
east, lower half    ``lane3_op_*``        lane 3 is south-east
north, middle 40%   sequencer handshake,  sequencer and register
                    clock, reset, scan    file are north of the gate
=================== ===================== ==========================

Top
---

The lanes take the four quadrants and the gate the centre column, centred
vertically. The top's die must be exactly 2:1 with channels of at most
12 um, so the channels take up whatever the partitions leave:

- width = 2 x lane width + gate width + 4 x column channel
- height = 2 x lane height + 3 x row channel
- width = 2 x height

We start from 10 um between rows, round the height up to a whole row
(0.27 um) and take the column channel from the width. If that exceeds
11.9 um, the column channel is set to 11.9 um and the row channel follows.
The 0.1 um left below the limit is for the move that puts each partition's
pins on the top's tracks (see below). Channels are counted from the die
edge, so the edge channels include the two rows of core margin. With the
lane at 230.46 x 154.01 um and the gate at 160.78 um this gives channels of
11.84 um between columns and 8.84 um between rows, and a die of
669.06 x 334.53 um. ``scripts/top_outline.py`` computes the die from the
partitions' abstracts, and ``flow/macros_top.tcl`` derives the same channels
from the die.

The placement follows the operand buses. Each lane goes to the side of the
gate whose pins drive its operand bus, and of the two lanes on a side the one
fed from higher on the gate's face goes north. The orientation is the one of
R0, MX, MY and R180 that brings the lane's operand pins nearest to the gate's.
With the present abstracts this gives the table below.

=========== ========= =========== =========================================
instance    quadrant  orientation effect
=========== ========= =========== =========================================
``u_lane0`` NW        MX          SRAMs north, pins east in the lower half
``u_lane1`` NE        R180        SRAMs north, pins west in the lower half
``u_lane2`` SW        R0          SRAMs south, pins east in the upper half
``u_lane3`` SE        MY          SRAMs south, pins west in the upper half
``u_gate``  centre    R0          SRAM band south, logic and pins north
=========== ========= =========== =========================================

So every lane's pins face the centre column, in the half of the lane's edge
nearest the centre line. The register port, register file and sequencer sit
north of the gate, and most of the output merge south of it. The input stream
enters on the west edge around mid height, where the input stage meets the
middle channel, and the output stream leaves on the east edge. The register
port is on the north edge over the centre column, and the clock, resets and
scan ports are on the south edge at its centre.

Each partition is then moved by less than 0.1 um so that its pins lie on the
top's tracks. The lane's pins are all on M4 (pitch 48 nm, offset 12 nm), so
a mirrored copy stays on track too. With pins on M4 and on M6 (pitch 64 nm,
offset 16 nm) the two sets of a copy mirrored in y (MX and R180) landed
8 nm apart modulo 16 nm, and no position put both on track.

The input stream pins take 40 um of the west edge, centred on the middle
channel, so that the feed runs straight along it. The output word's pins
spread along the east edge, bits 0 to 127 on its southern half and bits 128
to 255 on its northern half, with ``out_valid``, ``out_last`` and
``out_ready`` between them at mid height. The input budget leaves 1111 - 722
- 33 = 356 ps inside the block and the output budget 1111 - 500 - 33 =
578 ps, so the flops at the stream pins must stand next to them.
``flow/gla_top/port_stages.tcl`` finds by connectivity every flop whose data
input is a stream pin or one gate from it, every flop that drives a stream
pin with the gates ahead of its data input, and a gate between such a flop
and its pin. It also finds every flop that ``out_ready`` reaches before a
clock edge, the output queue's pointers and counters, and puts them at that
pin. The output register is the exception: it stands with the queue in the
centre column, and its 1111 - 500 - 33 = 578 ps cover the wire to the pin. It places each in the free
row span nearest to the edge at the mean height of its pins, within 10 um
of the edge, and holds it there through global placement.
The feed stage's flops (specification, Feed) stand at the east end of the
middle row channel between the west lanes, at half density, about 100 um
long, next to the mouth of the column channel that leads to the gate's feed
pins. Placed in that column channel beside the feed pins, they met the west
lanes' operand buses, which climb from the lanes' pins to the gate's, and
global routing overflowed there (runs, gla_top_queue).
``flow/gla_top/port_release.tcl`` frees the cells again before repair.
Placed for wirelength alone, the output flops had gathered next to the gate,
and ``out_data[0]`` had 477 ps of wire to its pin.

The global router blocks every routing layer over an instance whose master
is a block, whatever the block's obstructions say, although the partitions
obstruct only M1 to M6. With the partitions so typed, 20 test nets from the
north edge channel to the south edge channel across lane 1 went round the
lane through the channels (9,663 um, none on M7); typed as core cells, they
went straight over it on M7 (6,520 um). ``flow/grt_blocks.tcl`` therefore
wraps ``global_route`` so that it sees the gate as a core cell, and every
other step, pin access and detailed routing among them, as a block with its
obstructions on M1 to M6. Half of each merge bus then crosses the gate on
M7. The lanes stay blocks: typed as core cells, the pins of lanes 1 and 3,
the copies mirrored in x, fell in gcells without horizontal capacity, and
the overflow grew at their pin faces (runs, gla_top_queue). East-west wires
use the row channels and the open ends of the centre column, since M7 is
the only top layer over a partition. Each of the four mouths where a column
channel meets an open end carries the 256 result wires of the lane beside
it.

The output merge has a merge register for each pair of lanes (specification,
Sequencing): lanes 0 and 1 share one, north of the gate, and lanes 2 and 3
the other, south of it. ``flow/gla_top/merge_place.tcl`` places them before
the first global placement and holds them through global placement. For each
result bit it finds the cells between the four result pins and the merge
flops and puts each cell and flop on the side of the lanes whose results
reach it:

- the AND-OR and merge flop that read lanes 0 and 1, north of the gate
- the AND-OR and merge flop that read lanes 2 and 3, south of the gate

The output queue's cells of each bit, those reached from its two merge
flops through its four buffer flops up to its output register flop, join
the bit's slot on the side of its half: south of the gate for bits 0 to 127,
north for bits 128 to 255. The half whose queue stands on a side takes the
two 12 um columns at the east end of the open end, nearest the edge row
channel that leads to its pins, and the other half the two at the west end.
The other side's merge flop reaches the queue over the gate on M7. Only
``out_data`` then runs east, half through each edge row channel.

The merge took six placements to reach this form (runs, top_merge): a single
head register selecting all four lanes missed by 169 ps on its 1,024-gate
fan-out and the cross-die wire; a select at the east edge between the two
merge registers missed by 296 ps on its own fan-out; and a queue whose
counters also set the lane readies pulled those counters to the middle of
the die, 373 um west of the ``out_ready`` pin.

The placer's routability mode is off at the top. Its estimate takes the
partitions as blocked, so three quarters of its tiles read as overflowed and
inflating cells cannot relieve them.

The platform holds back 25% of M2 to M7 for the detailed router. The top
keeps that on M2 and holds back 15% on M3 to M7
(``flow/gla_top/fastroute.tcl``), because its channels carry long buses with
few cell pins. The setting is made at the floorplan, where ORFS reads
``FASTROUTE_TCL``, and the database keeps it for every later stage.

The flow's constraints time ``scan_en`` from the clock edge, and the top is
placed timing driven, which stopped on the enable's 1,700 loads while it was
timed as an input with 647 ps of external delay.

Keep-outs and rows
------------------

- Each SRAM has a hard keep-out of one row (0.27 um) on its closed sides.
  Its pin channel is a hard keep-out too, kept for the 267 pin wires on M3
  and M5, so hold buffers for the SRAM inputs are placed at the channel's
  mouth.
- Each partition at the top has a hard keep-out of one row all round. The
  keep-outs are made after the stock macro placer has run, because it counts
  a keep-out as well as the partition under it and then finds no room for
  the cells.
- The partitions drop rows shorter than 14 um, because tapcell puts no tap in
  them and the M5 straps need not cross them. The top keeps its narrow
  channel rows, and ``flow/taps.tcl`` taps any row that tapcell left bare.

Power
-----

The partitions route signals on M1 to M6. Their grid has M1 and M2 rails,
M5 straps (0.12 um wide, 5.4 um pitch) and M6 straps (0.288 um wide, 5.4 um
pitch), and the M6 straps are the supply pins. SRAM supply pins on M4 are
dropped onto the M5 straps above them. The top routes signals on M1 to M7 and
carries the grid on M7 (0.288 um, 5.4 um pitch, so that every channel row
meets a strap), M8 (1.6 um, 5.4 um pitch) and M9 (1.6 um, 10.8 um pitch),
which carry no signal at the top. M7 steps down onto the partitions' M6
pins. M8 at the M6 pins' own pitch keeps every M6 pin within 2.7 um of M8
along an M7 strap: with M8 and M9 every 21.6 um, a partition's current drawn
at its centre line, as sign-off draws it, dropped 3.2% at the top (runs,
gla_top_grid). The static drop is shared as 1% in each partition and
2% at the top. A first estimate on the placed gate is in the runs.

Spares
------

Spare groups are placed at the floorplan, before any other cell. A group
holds a tie cell, NAND2, NOR2, INV, AOI22, AO22 (with the inverter, the
group's 2:1 mux, since the kit has no MUX2), XOR2 and two SDFHx1 flops on
``clk`` with their scan enable on ``scan_en``, all inputs tied low. The
groups stand on a grid fine enough to give about 2% of the cell area, and
extra groups are added wherever a row site is more than 30 um from one.

A group can land up to 8.6 um along its row and eight rows away from its
point when the point is taken, so coverage is then measured again from the
centres of the groups as placed. A group is added 20 um ahead of every site
still farther than 30 um, and the measurement repeats until no such site is
left. The partitions need no added group. At the top it adds two, and the
top then holds 100 groups, 14.7% of its placed cell area against about 2%
planned. The top's own cells are few and its channels are long, so full
coverage and a 2% share cannot both be met there.

Threshold voltages
------------------

Synthesis maps to LVT, RVT and SLVT, with LVT first, so flops and clock
buffers are LVT. After placement repair, the SLVT cells with the most setup
slack are turned back into LVT until at most 30% of the cells are SLVT,
inside the limit of 32%.
