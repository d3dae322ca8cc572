Top clock tree and global route with the pipelined merge
========================================================

The top was taken from synthesis with the pipelined merge (commit
``c9ed607``) and the partitions' views written from their routed ECO
databases, one corner a session, in the Makefile's work folder with six
threads. Timing figures are the flow's own at SS with placement parasitics
and, after the tree, propagated clocks; paths were read again in a scratch
session on the tree database with the clock wires on M5, as the tree step
sets them.

.. image:: gla_top_congestion.png

The tree database with the gcells that the global router reported as
overflowed after 20 extra iterations in magenta (``scripts/layout_image.tcl`` with ``CONGESTION``).
Grey: partitions. Blue: the top's cells. Red: spare groups.

Clock tree, first run
---------------------

::

    [INFO FLW-0990] gla_lane view gives a fast-corner clock tree path of 176.0 ps
    [INFO FLW-0990] gla_gate view gives a fast-corner clock tree path of 156.8 ps
    [INFO FLW-0994] Top registers at 562.4 ps fast, 70 clock buffers added
    [INFO RSZ-0032] Inserted 2146 hold buffers.
    worst slack max -447.68
    worst slack min -17.84

Every failing endpoint of the 445 was fed by ``out_ready`` (445 ps of
external delay), the worst the enables of the output queue's clock gates::

    445.0 1594.2 v input external delay
    ...
    196.1 2284.8 ^ u_output.u_buffer_3_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
      0.1 1950.8 ^ u_output.u_buffer_3_gate.u_icg/CLK (ICGx1_ASAP7_75t_R)
                 -488.8   slack (VIOLATED)

The reference register of the port budgets is clocked at 1,149 ps at SS,
and the gate at 840 ps, so its enable was due 309 ps earlier than at a
register. The buffer now stores every merged beat, with gates enabled from
registers, and the output register loads through a multiplexer (commit
``f757e0d``, design review row 27). The bench passes with the same chunk
time (48,855 cycles).

Clock tree, second run
----------------------

With that change (7,244 cells at synthesis) placement read -282.9 ps with
ideal clocks, and the tree step::

    [INFO FLW-0994] Top registers at 584.8 ps fast, 61 clock buffers added
    [INFO RSZ-0094] Found 533 endpoints with setup violations.
    [INFO RSZ-0046] Found 996 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4036 hold buffers.
    worst slack max -420.31
    worst slack min -18.94

The output queue no longer fails. The worst paths now come from the
gate's ``feed_ready`` and from ``in_valid``::

    734.0 1499.8 ^ u_gate/feed_ready (gla_gate)
    ...
    191.4 2141.7 ^ rebuffer11618/Y (BUFx16f_ASAP7_75t_SL)
     80.3 2222.0 ^ clone_1_u_input.u_beat_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
                 -434.2   slack (VIOLATED)
    ...        u_input.in_ready$_SDFF_PP0_/D     -327.7
    ...        u_input.pin_valid$_SDFFE_PN0P_/D  -290.0 (in_valid, 722 ps external delay)

``feed_ready`` leaves the gate in the centre column and crosses the west
lanes' row channel to the input stage at the west edge, with single wire
segments of 141 to 191 ps. It reaches a clone of the input stage's beat
clock gate, clocked ahead of its registers as above, and ``in_ready``. The
registers at the west pins are clocked 162 ps ahead of the budgets'
reference register at SS. Balanced at the fast corner, the tree's branches
spread by up to about 200 ps at the slow corner.

Global route
------------

The route stage started from that database. After 30 extra iterations the
router started a second round with the clock nets' non-default rules
removed (``GRT-0273``) and was stopped there, in its 25th extra iteration
of that round, after 75 minutes. After 20 extra iterations it reported
13,417 overflowed gcells with a total overflow of 33,770, 88% of it at x
550 to 650 um, y 120 to 240 um: over lanes 1 and 3 and in the row channel
between them (8.7 um). The nets most often named are the repeater chains of the merge
buses on their way east and the nets between the merged beat and the
queue's four buffer flops of each bit. The placer had put the queue's
1,024 buffer flops and their read multiplexer into the east end of that
channel, which also carries both merge registers' 256-bit buses. The
previous build, whose east edge held only the output register, routed
globally with no overflow. The tree step's hold repair added 4,036 buffers
(5,699 hold cells in all), which also stand in the channels.

Soft keep-outs over the row channels
------------------------------------

A run with soft placement blockages over every row channel beside the lanes
(8 spans) placed with WNS -2,651 ps and TNS -634,533 ps at placement. The
queue's control left the east edge for the centre column, and ``out_ready``
reached ``out_data`` through two long repeater chains across the die. The
change was taken back.

Queue flops at the east pins
----------------------------

The 259 east stream pins stand within 19 um of height (147 to 166 um), at
the mouth of the middle row channel, which is why the placer kept the queue
there. A third run placed each bit's four buffer flops with its output flop
at the east edge before global placement, searching up and down the east
edge channel for room, and held them through global placement as the port
stages are held. It started from the partitions' views of their second ECO
(runs, partition_eco), so its floorplan was made again.

Placement read -266.2 ps (TNS -1,245 ps), the tree step -344.7 ps with hold
at -24.3 ps after 3,255 hold buffers. Global routing was worse: after 10
extra iterations the report held its limit of 20,000 gcells with a total
overflow of at least 99,515, at the east pins, where the queue now stood
packed into the corner of lane 1, and in rows straight across the gate.
The change was taken back.

.. image:: gla_top_congestion_queue_east.png

Merge joined at the gate's east face
------------------------------------

A fourth run placed each bit's join gate (the NAND2 of the two merge
registers' outputs) in the column channel at the gate's east face, by the
middle row channel, before global placement, so that one 256-bit bus would
cross to the queue::

    [INFO FLW-0969] Placed 256 join gates at the east face of u_gate

Placement read -2,688.3 ps (TNS -907,582 ps). As with the soft keep-outs,
the queue's control left the east edge, and ``out_ready`` reached
``out_data`` through repeater chains with 72 to 94 ps segments. The run was
stopped before the tree and the change taken back. Holding the join gates
in place needs the queue's control held at the east edge as well.

================================= ============ ========== =============== ============
run                               stage        WNS (ps)   hold (ps)       overflow
================================= ============ ========== =============== ============
tree, merge of ``c9ed607``        clock tree   -447.7     -17.8 (2,146)   n/a
tree, queue of ``f757e0d``        clock tree   -420.3     -18.9 (4,036)   n/a
global route of the above         global route n/a        n/a             33,770, stopped
soft keep-outs on row channels    placement    -2,651.2   n/a             n/a
queue flops at the east pins      clock tree   -344.7     -24.3 (3,255)   99,515+ at 10
merge joined at the east face     placement    -2,688.3   n/a             n/a
================================= ============ ========== =============== ============

Hold figures give the worst slack and, in parentheses, the hold buffers
that the tree step inserted.

What is left
------------

Four arrangements have now failed global routing or placement. The row
channels' capacity for the east-bound traffic is the limit, and every
arrangement that pins part of the merge or queue elsewhere lets the
placer pull the queue's control, which ``out_ready`` drives, away from the
east edge. The next build should hold the whole output stage (queue
control, output register and buffer) at the east edge as the port stages
are held, spread the east pins over the edge's height, and join the merge
buses before the row channel, then judge it at global route.

- The east-bound traffic through the 8.7 um row channels: the two merge
  buses and the queue's cells.
- The tree: gated branches and the registers at the stream pins are clocked
  ahead of the budgets' reference register at SS, since the balance is
  made at the fast corner, and the fan-out of ``feed_ready`` and the stream
  inputs reaches clock-gate enables.
- Hold repair on that skew fills the channels.
