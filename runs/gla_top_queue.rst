Top with the output queue in the centre column
==============================================

The previous top (runs, gla_top_tree) overflowed in global routing in the
8.7 um row channel between lanes 1 and 3, where both merge buses met the
output queue's 1,024 buffer flops on their way to the east pins. Two causes
were found this time, and the runs below changed the floorplan and the RTL
step by step. Every run used the Makefile's ORFS command line with six
threads and the partitions' views of their ECO databases. Timing is the
flow's own at SS: placement parasitics with ideal clocks up to placement,
and the built tree after it.

.. image:: gla_top_queue_place.png

Run F (below) after placement. Grey: partitions. Blue: the top's cells, the
merge in the open ends north and south of the gate with the queue in their
two eastern columns, and the feed stage in the west middle channel. Red:
spare groups.

Global routing over the partitions
----------------------------------

The partitions obstruct M1 to M6 only, but the global router blocked every
layer over them. Its resource table for the committed top read the same
share of M7 as of M3 and M5::

    Layer     Direction    Original Resources
    M3         Vertical      2452180
    M5         Vertical      1833741
    M7         Vertical      1343582

In a scratch session on that placement, with every signal net removed but
20 two-pin nets whose cells were moved to the north and south edge channels
across lane 1, the nets went round the lane through the channels
(9,663 um in all, none on M7). With the partitions' masters typed as core
cells for the call, M7 rose to 5,348,722 and the same nets went straight
over the lane on M7 (6,520 um). ``flow/grt_blocks.tcl`` now wraps
``global_route`` that way, and every other step still sees blocks. On the
committed placement this alone left the overflow at 34,956 after five extra
iterations (M6 21,808, M2 7,441, M4 3,650), since the east-west traffic has
no horizontal layer over a partition.

Queue in the centre column
--------------------------

The queue's data path now stands beside the merge registers, bits 0 to 127
south of the gate and 128 to 255 north of it, with a clock gate for each half
of each entry (design review, row 28). ``merge_place.tcl`` places each bit's
queue cells in its slot on its half's side, in the two columns nearest the
edge row channel that leads to its pins, and the output pins spread along
the east edge.

================================ ============ ========== ================ =========================
run                              stage        WNS (ps)   hold (ps)        result
================================ ============ ========== ================ =========================
A, output register at the pins   placement    -543.3     n/a              taken back
B, output register with queue    clock tree   -84.0      -14.0 (5,010)    not routed, RTL changed
C, next word kept as a net       placement    -409.3     n/a              stopped
D, pin inverter with its flop    global route -25.8      -131.3 (2,717)   3,772 overflow at 15
================================ ============ ========== ================ =========================

Hold gives the worst slack after the tree stage and, in parentheses, the hold
buffers that it inserted.

- A kept the output register at the east pins, with only the chosen next
  word crossing. The selects of that choice come from the queue's counters
  at the east edge, so the path crossed twice::

      -543.3  u_output.buffer_count[2]$_SDFF_PN0_/QN -> u_output.out_data[66]$_DFFE_PP_/D

- B put the output register with the queue, so that only ``out_data``
  crosses. Placement read -98.1 ps: a scan chain's last flop north of the
  gate drove ``scan_out[3]`` at the south edge (the stitcher had chosen it
  before the pins were placed), and ``out_ready`` reached the output
  register through an AND3, AOI211 and inverter (-83.2 ps). The tree stage
  read -84.0 ps, and hold repair needed 5,010 buffers for 2,145 endpoints,
  most of them the stream inputs at -113 ps.
- C kept the next word as a net, so that ``out_ready`` meets it in one
  multiplexer. Placement read -409.3 ps: the output pin's inverter, held at
  the east pin with the port stages, also fed the load multiplexer's hold
  term, which then crossed the die twice. The scan output pins are now
  placed before the chains are stitched.
- D leaves that inverter beside its flop. Placement read -82.5 ps and the
  tree stage -25.8 ps. Hold stayed at -131.3 ps on ``u_input.pin_valid``,
  which repair could not mend without breaking setup.

Global route of D
-----------------

The overflow fell and then stalled, at about three minutes an iteration::

    congestion-5.rpt:  4,550 gcells, overflow 7,844
    congestion-10.rpt: 2,129 gcells, overflow 3,297
    congestion-15.rpt: 1,262 gcells, overflow 3,772

The east row channel is clear. 75% of what is left lies at x 225 to
260 um, y 160 to 240 um: the column channel west of the gate, where lane 0's
operand bus (pins at y 172 to 205 um) climbs to the gate's pins at 209 to
244 um, lane 2's from 128 to 161 um to 194 to 209 um, and lane 0's results
(217 to 242 um) leave north, and where the feed stage's 276 flops had been
put beside the gate's feed pins (177 to 200 um). The nets most often named
are lane 0's ``op_data`` and two nets that cross the gate straight in x
(a scan link to ``u_output.res_ready[2]`` and a repeater chain), 282
gcells each. The run was stopped at the 19th extra iteration.

Port registers on the tree
--------------------------

The hold miss of D comes from the register tree, not from the port's
wiring. Against the means of the top's registers (626.8 ps at FF and
963.8 ps at SS, as the SDC's ``at_mean_arrival`` measures them), the input
stage's ungated flops are late::

    u_input.pin_valid        CLK  700.7 ps early at FF   1196.7 ps late at SS
    u_output.out_valid       CLK  660.2 ps               1140.8 ps
    u_input.pin_data[0]      CLK  583.7 ps               1024.1 ps

The tree stage balances each branch's mean at the fast corner, but the
register branch (690 flops over the whole die) spreads its leaves, and its
flops at the west and east edges end up far from the mean, which the port
budgets count from.

Feed stage in the middle channel and HB delay cells
---------------------------------------------------

Run E moved the feed stage's flops out of the column channel to the east end
of the middle row channel between the west lanes, at half density over
about 100 um, and ended each chain that passes the partitions on the clock's
flop nearest its scan output pin (spare flops at the south edge now). It
also let the top's hold repair use the HB delay cells, which the platform's
``*xp*`` pattern bars; that run freed them for the whole flow, so the port
buffers took HB3 cells as well (318 on inputs, 38 on outputs). The
committed flow frees them only in the tree stage's hook.

::

    placement     worst setup slack at WC: -61.4 ps   (out_ready -> out_data)
    tree stage    worst slack max 0.14
                  worst slack min -59.41              (u_input.pin_valid)
                  1,206 hold cells in the database, 1,201 of them HB4xp67

Global routing fell faster than in D and the feed stage's corner cleared::

    congestion-5.rpt:  3,949 gcells, overflow 4,614
    congestion-10.rpt: 1,660 gcells, overflow 2,313
    congestion-15.rpt:   795 gcells, overflow 1,436
    congestion-20.rpt:   215 gcells, overflow   863

At 15 iterations, 564 of the 1,436 were one scan link that crossed the
gate straight in x (a flop in the west column channel to
``u_output.res_ready[2]``, 282 gcells on each of its two repeated
segments); at 20, what was left stood in the column channel east of the gate
(x 425 to 450 um, y 80 to 240 um), where lanes 1 and 3 send their results to
both merge regions. The iterations slowed to five minutes each while a
second run shared the machine, and the run was stopped at the 23rd.

Chains in north-south bands
---------------------------

The stitcher orders each clock branch's flops in east-west bands of about
31 um, so each band that spans the gate's height links flops on its two
sides straight over it, where the top has no east-west layer. For run F the
bands ran north-south at the top, so that a link across a partition would
cross it on M7. On the floorplan of E, the number of links whose ends lie on
either side of a partition in x fell from 21 to 3, and the chains' wire from
20,608 um to 18,810 um. Run H went back to east-west bands (see below).

Runs F and G
------------

Run F took the north-south chains through the tree with the HB cells freed
only in the tree stage's hook::

    placement     worst setup slack at WC: -113.8 ps  (u_output.out_data[196] to its pin)
    tree stage    worst slack max 0.11
                  worst slack min -84.84              (port registers)
                  1,813 hold cells, 1,807 of them HB4xp67, none in the port buffers

Its global route overflowed less early and then diverged::

    congestion-5.rpt:  2,214 gcells, overflow 2,876
    congestion-10.rpt:   766 gcells, overflow 1,427
    congestion-15.rpt:   483 gcells, overflow 1,130
    congestion-20.rpt:   185 gcells, overflow   842
    congestion-25.rpt: 1,535 gcells, overflow 2,321

At 25 iterations 96% of the overflow was horizontal, in the 25 um column at
x 425 to 450 um, y 60 to 260 um: the pin faces of lanes 1 and 3, the copies
mirrored in x, with their result buses (``u_output.lane1_data``,
``lane3_data``) and operand buses named most. Lanes 0 and 2, whose pin faces
mirror these across the gate, showed none. A first global route without
extra iterations on F's tree database, in a scratch session, put 843 of its
5,960 overflow in the single column of gcells at x 425.79 to 426.36 um
(gcells of 0.57 um), whose east edge meets those lanes' faces at
x 426.32 um, and 205 at the gate's west face; lanes 0 and 2's faces had
none. Asking for the gcell grid moved by 0.28 um (``global_route
-grid_origin``) gave an identical report, so either the option did not take
or the grid is not the cause; the cause is not yet known.

Run G typed only the gate as a core cell, so that the lanes' pins were
handled as block pins again. With the north-south chains, which now had to
go round the lanes, it was worse at once: 6,373 overflow after five
iterations, 4,304 gcells of it vertical and 846 naming scan links. It was
stopped and the change taken back.

Run H: only the gate open to M7, and the port registers hung near the mean
---------------------------------------------------------------------------

Run H typed only the gate as a core cell for the global router, so that the
lanes' pins were handled as block pins, went back to east-west chain bands,
since the lanes block M7 again, and added a step to the tree hook that moves
each register on a stream port's path that stands more than 40 ps off the
registers' mean (early at FF or late at SS) to the register tree net that
brings it nearest, of eight tried::

    [INFO FLW-1010] u_input.in_ready$_SDFF_PP0_ from 135.6 to 54.2 ps off the mean, on clknet_leaf_8_clk_regs
    [INFO FLW-1010] u_input.pin_valid$_SDFFE_PN0P_ from 135.1 to 59.1 ps off the mean, on clknet_leaf_8_clk_regs
    [INFO FLW-1010] u_output.out_last$_SDFFE_PN0P_ from 65.2 to 26.8 ps off the mean, on net12044
    [INFO FLW-1010] u_output.out_valid$_SDFF_PP0_ from 110.0 to 29.2 ps off the mean, on net12044
    worst slack max -16.20
    worst slack min -46.58

A first version with a 30 ps threshold and sixteen nets tried also took
output register flops 33 to 35 ps off the mean, at about a minute each (ten
moved in the first ten minutes), and was stopped. Global
routing::

    congestion-5.rpt:  4,085 gcells, overflow 4,108
    congestion-10.rpt: 2,095 gcells, overflow 2,096
    congestion-15.rpt:   900 gcells, overflow   901

All of it is horizontal. At 10 iterations 1,974 of the 2,096 belonged to
seven nets that
cross the gate straight in x at y 153 to 186 um, 282 gcells each: two scan
links (to ``u_output.select[1]`` and ``u_output.res_ready[2]`` SI) and
segments between repeaters that repair put at the gate's west and east
faces for a straight wire; at 15, three of them still held 846 of the 901.
The lanes' pin faces and the east row channel are clear. The run was
stopped in its 17th extra iteration, at about two minutes an iteration, to
free the machine for the continuous-integration check.

What is left
------------

- Global routing of the top (run H): keep nets from crossing the gate in x.
  The scan links need an order that goes round the gate, and the
  repeaters of long nets between the west and east column channels need
  the wire round the gate, not across it, before repair places them.
- Hold at the stream inputs (H: -46.6 ps at FF). In F, 3 of the 277
  registers on stream port paths stood more than 50 ps from the registers'
  mean (each pin's early arrival at FF and late arrival at SS against the
  means of the same): ``u_input.in_ready`` +91.2 and +140.6 ps,
  ``out_valid`` and ``out_last`` +57.9 and +91.4 ps; the input stage's data
  flops stood within 4 ps. Against a reference register timed early and a
  port flop timed late, 5% apart on about 600 ps of tree, every stream
  input needs about 80 ps of delay at FF, and on ``pin_valid`` repair could
  not add it without breaking setup. H's hook brought such flops to 27 to
  59 ps off the mean, by the same measure.
- ``out_data`` and ``out_ready`` paths at placement (-113.8 ps and
  -61.4 ps in F, -126.4 ps on ``out_last`` in H) end near 0 ps after the
  tree's repair; they have no margin.
