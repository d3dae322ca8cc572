Rebuild from a clean build folder (run s13)
===========================================

The build folder of the earlier runs was lost with the machine that held it,
during sign-off run s12 (runs, gla_top_eco_clock). Every level was built
again from the committed files: ``make views-gla_lane`` and ``make
views-gla_gate`` side by side (six threads each, flow/common.mk), then ``make
eco-route-gla_top`` (eight threads, flow/gla_top/config.mk). The routing
ECO script of commits 901123b and a9bbaeb (ladder of hold cells, calibrated
setup reads, delay cells read again after the last edit, a larger driver
for a net over the slew limit) ran here for the first time, on both
partitions; the partitions' earlier routing ECO results came from the
script of commit acdef47.

Partitions: the same flow gives the same results
------------------------------------------------

Every figure up to the threshold-swap ECO equals the recorded one (runs,
partition_route and partition_eco), although the gate's earlier run had
four threads:

=========================== ======================== ========================
step                        gla_lane                 gla_gate
=========================== ======================== ========================
synthesis                   61,559 cells, 18,034 um2 13,562 um2
clock tree (setup, hold)    +21.34 ps, +10.00 ps     +3.79 ps, +10.00 ps
final report (setup)        -9.01 ps                 +0.34 ps
threshold swaps             83 cells swapped         2 cells swapped
detailed route              1 h 59 min, 0 markers    55 min, 0 markers
=========================== ======================== ========================

The routing ECO's edit step (``6_eco_edit.log``)::

    gla_gate:
    [INFO FLW-0960] Routing ECO: 1 hold endpoints, 0 slew pins, 1 clock pins, worst setup slack 11.62
    [INFO FLW-1060] Calibrated endpoints: 13517 (13515 for hold)
    [INFO FLW-0961] BUFx24_ASAP7_75t_L repeater before g_lanes[1].u_port.last$_DFF_P_/CLK, setup 779.84
    [INFO FLW-0962] HB1xp67_ASAP7_75t_SL eco_hold_210999 before u_log.sum_high_b[18]$_DFF_P_/SI, hold at u_log.sum_high_b[18]$_DFF_P_/SI 10.96 setup 864.31
    [INFO FLW-1062] u_log.sum_high_b[18]$_DFF_P_/SI: 1 delay cells, setup 864.31 (floor 5.00, offset 88.22), hold 10.96 (offset -54.77)
    [INFO FLW-1063] Delay cells read again: 1 endpoints, 0 steps down the ladder, 0 cells taken out

    gla_lane:
    [INFO FLW-0960] Routing ECO: 0 hold endpoints, 1 slew pins, 0 clock pins, worst setup slack 25.89
    [INFO FLW-1061] wire12938 BUFx6f_ASAP7_75t_SL to BUFx10_ASAP7_75t_SL for 1 slew pins of net12933
    [INFO FLW-1060] Calibrated endpoints: 13789 (13761 for hold)
    [INFO FLW-1063] Delay cells read again: 0 endpoints, 0 steps down the ladder, 0 cells taken out

The gate's hold cell is now an HB1xp67 of the SLVT flavour, the first step
of the ladder; the lane's slew pin took a larger driver (BUFx8 cleared it,
and the step goes one size past) instead of the earlier repeater. Both
routed in one attempt (gate: 94, 6, 5, then 0 markers, 3 min 22 s).

Partition sign-off
------------------

``signoff run signoff/LEVEL.toml --record`` on each rebuilt result (``-j 8``
for the gate, ``-j 6`` for the lane beside the top's flow)::

    SIGNOFF OPEN gla_gate (not signed off): 26 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    figures: ... cell_area_um2=6889.1 ... power_mw=44.196 ... setup_slack_ns=0.015265 hold_slack_ns=0.003695 ...

The gate's only open check is rtl, the tool's row ``gla_gate:rtl``, tried
again here as the session's notice asked: the same 3,135 registers and the
same four SRAM address inputs fail, as on every earlier attempt. Hold at FF
is +3.7 ps (+4.4 ps on the earlier result, whose hold cell was an
HB1xp67_R); setup is unchanged at +15.3 ps. DRC ran on 58 of the die's 289
windows, as before, and passed; the mutants check passed with three
survivors over all modules (9, 17 and 25: a bit of the coarse decay table,
``retire`` stuck at 1, and a constant bit in the rescale's BF16 path).

    SIGNOFF PASS gla_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    figures: ... cell_area_um2=10778 ... power_mw=66.197 ... setup_slack_ns=0.02587 hold_slack_ns=0.003773 ...

The lane passes sign-off again on its rebuilt result (setup +25.9 ps, hold
+3.8 ps; the slew pin that took the larger driver passes electrical). DRC
ran on 77 of its 384 windows and passed; mutants passed with three
survivors over all modules and three in control (runs, bench_and_mutants).
Both runs wrote their figures to ``runs/signoff.csv``. Against the earlier
rows: lane setup +25.4 to +25.9 ps, hold +3.7 to +3.8 ps, power 66.9 to
66.2 mW (a larger driver where a repeater stood); gate hold +4.4 to +3.7 ps;
cell areas and wire lengths move in the last digits.

The floorplan check on both rebuilt routing ECO databases (``make
check-floorplan-LEVEL ODB=.../eco_route/6_final.odb``) passes with the
recorded figures: lane 52.0% utilization, SLVT 8.7% of 70,225 cells, 141
spare groups at 1.98% of the cell area; gate 54.1%, SLVT 3.7% of 46,831
cells, 84 spare groups at 1.85%; every placement site within 30 um of a
spare group at both.

The top, as far as this session reached
---------------------------------------

``make eco-route-gla_top`` started once both partitions' views were
written. The figures differ from the base run's (runs, gla_top_base)
already at placement, before any top flow file changed since then is read,
so the partitions' new views (the routing ECO results above, not those of
commit acdef47) account for the difference there; from the tree step on,
the port register set of commit 901123b also moves the mean that the tree
hook aims at.

==================== ============================== ==============================
stage                run s13                        base run
==================== ============================== ==============================
placement            -74.1 ps, TNS -6,507 ps        -63.1 ps, TNS -7,132 ps
clock tree           -21.0 ps, hold -31.2 ps        -34.7 ps, hold -39.5 ps
global route         -53.6 ps, TNS -831 ps,         -20.8 ps, TNS -241 ps,
                     no overflow                    no overflow
==================== ============================== ==============================

The tree hook moved 7 port registers of the output stage (FLW-1011); none
of the scan ports' registers that the set now holds was more than 40 ps
off the mean at the tree step. At global route the worst setup path runs
from ``u_lane2`` to the enable of the output merge's clock gate
(``u_output.u_merge_0_gate``), a gating check that the clock ECO's gate
moves change, and the worst hold (-26.3 ps) is at a stream input register;
no slew miss is left at the router's estimate (FLW-1041). Detailed routing
at eight threads ran all of its iterations in 1 h 31 min and ended with 3
markers (7,321 after the first pass, then 1,753, 1,608, 280, 156, 77, 50,
47, 47, 13 from the 10th to the 23rd, 9, 8, 7, and 3 or 7 from the 32nd
on); the base run had reached none. ``5_route_drc.rpt``::

    violation type: Short
        srcs: inst:u_gate net:op_addr\[10\]
        bbox = (253.9680, 165.3760) - (254.0590, 165.4080) on Layer M6
    violation type: Short
        srcs: inst:u_gate net:op_addr\[10\]
        bbox = (253.9680, 198.0160) - (254.0590, 198.0480) on Layer M6
    violation type: Metal Spacing
        srcs: net:_00213_ inst:u_gate
        bbox = (405.5760, 247.3360) - (405.5940, 247.3510) on Layer M3

All three lie on the gate's edges, against its abstract's obstructions:
two M6 wires of ``op_addr[10]`` on the gate's west edge and one M3 wire on
its east edge. The cause was not read in this session (the gate's abstract
is written from its new routing ECO result, whose clock-pin repeater and
hold cell the earlier abstract did not have). The flow went on to its
final stage, where the session had to end; the stages after it (threshold
swaps, clock ECO, routing ECO, sign-off) have not run on this rebuild, and
the clock ECO's and routing ECO's routing step stops on any marker left
after its own detailed route (FLW-0965), so these three must be gone by
then.
