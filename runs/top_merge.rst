Top output merge and scan constraints
=====================================

Runs of ``gla_top`` through detailed placement, each from synthesis in a
work folder of its own, on the partitions' earlier views (the lane's
clock-tree views and the gate's routed views of the previous build; the
partitions' ports are unchanged since). Timing is at SS with placement
parasitics and ideal clocks, before the clock tree and before any repair of
setup, so it is an estimate. "Registers" below means paths that start at a
register or a partition, "inputs" paths that start at a data input other
than ``scan_en``. The flow, not sign-off, times ``scan_en`` from the clock
edge (``SCAN_PATHS_TIMED``), and its paths are left out of the judgement,
since repair buffers that net differently in every run.

Scan ports of the register clock
--------------------------------

The top's global-route database of the previous build read -1,344.8 ps
(runs, gla_top_route) on ``scan_in[4]`` to ``u_reg_port.request_wdata[21]``:
chain 4 holds the ``reg_clk`` flops, but its scan ports were timed from
``clk``, whose tree latency (about 1 ns with the delay buffers that balance
the partitions) then counted against the one-cycle crossing bound. Each
scan port pair is now timed from its chain's clock, and the scan enable that
the flow leaves free from both clocks, with the two clock-to-clock
combinations through it false (constraints, SCAN PORTS). Read again on that
database with placement parasitics, the scan paths meet and the worst path
is the output merge::

    u_output.out_data[119]$_DFF_P_/D  1051.00  1220.44  -169.44 (VIOLATED)

    u_output.head[0]$_SDFF_PN0_/QN       57.7
    place8861/Y  (20 loads)             295.2    head reaches the AND gates
    wire11132/Y -> place8466/A          605.3    to the east edge
    u_output.out_data[119]$_DFF_P_/D   1220.4

Six placements of the merge
---------------------------

=== ============================================ ======== ======= ==============================================
run RTL of the merge                             WNS (ps) cells   worst paths
=== ============================================ ======== ======= ==============================================
A   one head register, 4:1 mux, output stage     -169.4   5,518   head fan-out and the die-wide wire
    and skid at the east edge (previous build)
B   one merge register south of the gate,        -155.2   n/a     ``out_ready`` to ``res_ready[0]`` -155.2;
    three-entry shift queue                                       head to ``merge_data[255]`` -116.9 (the head
                                                                  reached its 1,024 AND gates at 685 ps)
C   a merge register per pair of lanes, the east -295.8   n/a     ``merge_0_valid`` to 768 multiplexers at the
    edge selects between them                                     east edge: 415 ps of buffers
D   pair registers loaded with zero when the     -76.6    n/a     ``out_ready`` to ``res_ready[1]`` -76.6,
    other pair is taken, OR at the east edge,                     ``out_last`` -66.5
    readies formed for both pop outcomes
E   four-entry shift queue, readies from the     -167.4   6,819   registers: ``scan_out[2]`` -112.0 (the gate's
    queue's count without ``out_ready``                           scan output around the gate to the pin),
                                                                  ``out_data[118]`` -1.4; inputs: ``out_last``
                                                                  -106.0, ``queue_2_data`` -59.2 (shift selects
                                                                  from ``out_ready``)
F   output register and a three-entry buffer     -66.2    6,066   registers: ``out_valid`` port -55.7; inputs:
    written and read in turn; scan chains end                     ``out_last`` -66.2, buffer clock-gate enables
    at a top flop beside their scan output pin                    -58.1; ``scan_out[2]`` +3.9
G   F, with a copy of ``out_valid`` for the      -68.0    6,047   inputs only: ``out_valid`` -68.0, ``out_last``
    queue's own logic                                             -64.1, ``buffer_count`` -20.1; registers all
                                                                  met but ``scan_out[2]`` -0.5 (TNS -169)
H   G, with a four-entry buffer and the readies  -40.4    6,673   inputs: ``buffer_count[0]`` -40.4, buffer
    from a registered occupancy                                   clock-gate enables -35.0 to -25.7,
                                                                  ``write_select`` -14.6 to -10.8; registers:
                                                                  ``out_data[6]`` -0.4, all others met
                                                                  (TNS -225.3)
=== ============================================ ======== ======= ==============================================

Run E's worst figure is the free scan enable; its register and input paths
are given. In run G the queue's control flops stood in the middle of the
die: ``u_output.queue_valid`` at (295, 82) um, 373 um west of the
``out_ready`` pin at (668, 151) um, because the same counters also set the
lane readies, and the placer split the difference::

    out_ready (in)                       457.7
    place9163/Y                          623.9
    _5008_/Y (OR2x2)                     782.9    158.9 ps into the long wire
    place7116/Y                         1085.6
    u_output.out_valid$_SDFF_PP0_/D     1114.5    required 1046.5, slack -68.0

The readies now come from a registered occupancy (the queue's beats and the
beat entering it at the last edge), which never reads low because it misses
only the last beat to leave. It needs one more buffer entry to keep one beat
a cycle (occupancy two, one beat in the merge registers, one taken), and it
leaves ``out_ready`` only the queue's own logic at the east edge.

Run H, the committed RTL, misses by 40.4 ps (3.6% of the period) at
placement, against -361.5 ps for the previous build's top (runs,
gla_top_route), within the 5% that the trial asked of placed timing. Its nine
failing endpoints are the queue's own control at the east edge, fed by
``out_ready`` after its 445 ps of external delay; no lane ready, merge
register or partition path fails. The cell count at synthesis rose from
5,518 to 6,673 with the merge registers (512 flops) and the buffer (1,024).

The layout picture of run H (``gla_top_merge_place.png``) shows the merge
cells in the two columns at each end of the gate, north and south, and the
queue's buffer in the row channel between the two east lanes.

.. image:: gla_top_merge_place.png

Every run passed the top bench (16 of 16 items, ``FIGURE chunk_cycles``
48,855 against 48,854 before, one cycle more of merge latency). Coverage
and mutants on run H's RTL (``signoff run signoff/gla_top.toml --only
coverage,mutants``): 100% of lines, 99.9% of branches, 26 of 30 mutants
caught and 18 of 20 in control logic; the survivors are in the lane and
gate and were there before.

Scan chains 0 to 3 now end at a top flop beside their scan output pin (run
F on): in run E the gate's scan output reached ``scan_out[2]`` around the
gate, 112 ps late on the functional mode's 647 ps budget; in run H no scan
output is among the 12 worst register paths, whose last has +35.8 ps.
