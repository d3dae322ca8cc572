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

The stitcher ordered each clock branch's flops in east-west bands of about
31 um, so each band that spans the gate's height linked flops on its two
sides straight over it, where the top has no east-west layer. At the top the
bands now run north-south, so a link that crosses a partition does so on
M7. On the floorplan of E, the number of links whose ends lie on either side
of a partition in x fell from 21 to 3, and the chains' wire from 20,608 um to
18,810 um.

What is left
------------

- Run F (``FLOW_VARIANT=cols``) takes the north-south chains through the
  tree and global routing.
- The port registers must be hung on the tree where they arrive at the mean
  at both corners.
