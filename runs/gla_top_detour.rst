Top: nets round the gate, and global routing without overflow
=============================================================

Run H (runs, gla_top_queue) left 901 overflow after 15 extra iterations of
global routing, 846 of it on three nets that crossed the gate straight in x.
This record follows the cause to every such net, the three changes that
removed them, and the first global route of the top without overflow. The
runs used the Makefile's ORFS command line with eight threads, in the flow
variant ``s7``, with the partitions' routed ECO views. Timing is the flow's
own at SS up to the tree stage (placement parasitics).

Nets across the gate
--------------------

The gate obstructs M1 to M6 and the top routes up to M7, which runs
north-south, so no wire can cross the gate east-west. A scratch script
listed every signal net of run H with pins in both column channels and at
least one of them within the gate's height (gate at x 253.97 to 414.52 um,
y 86.8 to 247.3 um). After global placement there were 22::

    chain[8] .. chain[19]   u_lane2/scan_out -> u_lane3/scan_in, lane 1 -> lane 2, lane 0 -> lane 1
    net9929  u_sequencer.step_first (x 227 um) -> u_lane1, u_lane3 step_first (x 426 um)
    net9932  u_sequencer.step_start (x 264 um) -> lanes 1 and 3
    net9569  u_lane3 step_kfree[3] (x 426 um) -> sequencer logic (x 250 um)
    net9562  output control (x 442 um) -> input stage (x 154 um), through repair's repeaters
    net9939, net9962, net10028, net10863: scan links between flops on the two sides

The scan chains ran through lane 0, 1, 2 and 3 in turn, and the lanes stand
north-west, north-east, south-west and south-east of the gate, so three of
each chain's four links between partitions crossed it. The sequencer stands
in the west column channel and talks to all four lanes. Repair buffers such
a net along the straight line, and legalization puts each repeater at one of
the gate's two faces, so one long net became several straight crossings
(``wire11382`` to ``wire11905`` in run H, at y 153 to 167 um).

Changes
-------

- RTL (design review, row 30): the chains run through lane 0, lane 2, the
  gate, lane 3 and lane 1, down the west lanes, through the gate's north face
  and up the east lanes. The bench, coverage and mutants pass
  (``FIGURE chunk_cycles 48855``, unchanged; ``signoff run --only
  lock,design,bench,coverage,mutants``: 5 passed).
- ``scripts/scan/stitch_scan.tcl``: a chain that passes the partitions runs
  its share of the serpentine in the direction that brings its last flop
  nearer the first partition's scan input. Chains without partitions (every
  partition's) keep their order.
- ``flow/gla_top/detour.tcl``: each net found as above gets its detour as
  cells. The loads beyond the gate move behind two buffers at the gate's
  corners on the open end nearer to the pins (a driver north or south of the
  gate gets one buffer at each side's corner instead), so that every net left
  runs along a channel. The step runs before the first repair, where its
  buffers are marked dont_touch through the tree stage, and again before
  global routing, where the marks are cleared (the repair after global
  routing stops on a marked load, ``RSZ-3006``), its new buffers are
  legalized and the step fails if a crossing net is left. Clock nets are
  left to the tree builder (a first version buffered ``clk`` before the tree
  and the tree stage stopped on it, ``ODB-0370``).

In this run::

    [INFO FLW-1023] 9 nets crossed the gate east-west; 18 detour buffers added     (before repair)
    [INFO FLW-1023] 6 nets crossed the gate east-west; 12 detour buffers added     (before global routing)

Global routing
--------------

With the crossings gone, the congestion reports at 15, 20, 25 and 30 extra
iterations each held 33 gcells, all horizontal and all at x 412.7 to
414.4 um, just inside the gate's east face: nets with loads north and south
of the gate and a pin in the east column channel ran their trunk on M7 over
the gate's edge and stepped out of it sideways. The report lists only those;
the final table of a 15-iteration run gave the whole overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M4             1663542        204943           12.32%             2 /  0 / 20
    M5             1520008         91195            6.00%             0 /  4 / 736
    M6             1143062         52173            4.56%             2 /  0 / 42
    M7             1516526         60844            4.01%             1 /  4 / 458
    Total          9373114        998626           10.65%             5 /  8 / 1256

The global route's segments (``grt::write_segments``), counted where they
cross a horizontal line in each column channel, put the load in the
channels' middles, where the lane results that cross from one merge half to
the other meet the lanes' pin faces::

    east channel  y 200 um   M3 157  M5 181  M7 115   453 wires
    east channel  y  90 um   M3 225  M5 169  M7  81   475 wires
    west channel  y 180 um   M3 123  M5 158  M7  88   369 wires

The busiest gcell edges held 14 wires on M5 and 10 on M7, against about 10
and 7 that the floorplan's 15% reserve leaves. No standard cell has a pin on
M5 or M7 and the partitions' pins are on the horizontal layers, so the
reserve, which the detailed router needs for pin access, was cut to 5% on M5
and M7 only (``flow/gla_top/grt_prepare.tcl``). Two scratch global routes of
the tree database, 15 extra iterations each::

    M5 and M7 at 0.05            no overflow after 14 iterations
    M3 to M7 at 0.05             no overflow after 13 iterations

The first is committed. The flow's own global route then reads::

    Total          9711998        995501           10.25%             0 /  0 /  0

Timing up to global routing
---------------------------

::

    detailed placement   worst slack max -115.42   (out_ready -> u_output.out_last, ideal clocks)
    tree stage           worst slack max -32.33
                         worst slack min -42.55
    global route stage   wns max -53.25, tns max -1,435.16   (in_data[153] -> u_input.pin_data[153])
                         worst min path -61.45                (in_valid -> u_input.pin_valid, BC)

The tree hook's port register step moved ``u_input.in_ready`` and
``u_input.pin_valid`` onto ``clknet_leaf_8_clk_regs`` (116 to 51 and 56 ps
off the registers' mean by its own estimate), but could not move
``u_output.out_valid`` and ``out_last`` (135 ps off, no better net among the
eight tried). The global route stage's report shows what the move costs: the
pin now hangs on that leaf through a long unbuffered wire, with 272 ps of
slew and 90.6 ps of wire delay at its clock pin at BC. The step needs a
buffer of its own near the register, or a nearer net, in its next form.

Detailed routing and finish
---------------------------

The route stage of the same run (``make route`` on this variant, eight
threads) went from 7,008 markers after the first pass to none::

    [INFO DRT-0199]   Number of violations = 7008.     (iteration 0)
    [INFO DRT-0199]   Number of violations = 1225.     (iteration 2)
    [INFO DRT-0199]   Number of violations = 5.        (iteration 10)
    [INFO DRT-0199]   Number of violations = 0.        (iteration 53)
    Total wire length = 574126 um.
    Total number of vias = 205736.
    Elapsed time: 1:42:48[h:]min:sec. CPU time: user 32816.10 sys 1804.99 (561%). Peak memory: 19417936KB.

One marker stayed from iteration 11 to 52. The finish stage streamed the
GDS with the partitions' own merged in (``ADDITIONAL_GDS``; the SRAMs stay
abstract, as in the partitions)::

    [WARNING] LEF Cell 'fakeram_256x128' ignored. Matches GDS_ALLOW_EMPTY.
    [INFO] No orphan cells in the final layout

.. image:: gla_top_detour_route.png

The routed top before fill. Grey: partitions. Blue: the top's cells. Red:
spare groups. Green (a few pixels at the gate's corners): the detour
buffers. Orange: pins.

The flow's own final report, with the extracted parasitics of the routed
top (not a sign-off figure)::

    finish report_wns      wns max -54.00        (in_data[153] -> u_input.pin_data[153], WC)
    finish report_tns      tns max -3536.93
    worst min path         -63.22                (in_valid -> u_input.pin_valid, BC)
    setup violation count 202
    hold violation count 388
    max slew violation count 165
    max cap violation count 0
    Worstcase IR drop: 4.94e-03 V   Percentage drop  : 0.78 %   (VDD, WC)

    Timing Repair Buffer                   7005     882.15
    Sequential cell                        3117    1136.29
    Multi-Input combinational cell         4255     464.72

The slew misses are the scan enable's branches (``place10967``, a BUFx6f
that global placement's repair left with 94 scan-enable pins of the input
stage, 540 ps at WC) and ``test_mode`` (a port net with six loads across the
die, 650 ps); the repair after global routing did not mend them. The setup
and hold misses are the stream ports': an input path has to stay under
about 240 ps at SS and above about 80 ps at FF, and the hold buffers that
repair puts on it at FF take it to 290 ps at SS.

Threshold-swap ECO
------------------

With the Makefile fixed as below, ``make eco-gla_top`` ran only the top's
threshold-swap ECO on this database (the partitions' stages and views were
up to date). Its own session, on the routed parasitics::

    [INFO FLW-0958] Threshold ECO: 850 cells swapped
    worst slack max 5.10
    worst slack min -63.59

Setup is met by the swaps on that estimate; hold at the stream inputs is
not, since no slower flavour is left on those paths. A partial sign-off run
on the ECO database (``signoff run signoff/gla_top.toml --only
slack,clocks,electrical -j 8``, every miss on a pending row)::

    fail hold/func/FF: -0.06591 ns (at least 0), in_valid to u_input.pin_valid$_SDFFE_PN0P_/D; 457 of 6775 endpoints miss
    fail slew/func/SS: 149 pins over; worst _11582_/A 0.6507 ns (at most 0.32)
    fail port_skew/func/SS/clk: 0.13255 ns (at most 0.05555), u_output.read_select[2]$_SDFFE_PN0P_/CLK at 1.008, mean 0.8751; 17 of 551 port registers over
    fail slew/func/TT: 304.45 ps (at most 60), u_input.pin_valid$_SDFFE_PN0P_/CLK; 16 of 3117 pins over
    figures: period_ns=1.111 setup_slack_ns=0.003906 hold_slack_ns=-0.06591
    SIGNOFF PARTIAL gla_top (not signed off): 0 passed; open: slack, clocks, electrical

Setup is met at sign-off (+3.9 ps).

What is left
------------

- The top's first full sign-off run (only slack, clocks and electrical
  were run). Before the ECO above, a dry run of
  ``make eco-gla_top`` showed that through ``final-gla_top`` it
  remade the partitions' views, whose phony target ran each partition's
  routed ECO stage again, and that stage deleted its result first. The
  routed ECO stage is now a file target on the eco variant's GDS, and the
  views a stamp on the database that they come from; a view whose content
  comes out unchanged keeps its date, since the top's flow stages depend on
  the views' dates. The gate's views (written at 00:03) predated its routed
  ECO database (04:31); views written again from that database in a
  scratch variant were byte for byte identical to them (LEF and the three
  Liberty files), so the top of this run read current views.
- Stream port timing: the port register step as above, and hold delay at the
  stream inputs that setup can afford.
- The scan enable's and ``test_mode``'s slew.
