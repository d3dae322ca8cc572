Gate placement
==============

``make place-gla_gate`` on the real gate RTL, through detailed placement,
with the flow's own checks after global placement passing::

    [INFO FLW-0904] SRAM band of 6 with 10.206 um pin channels
    [INFO FLW-0921] Placed 78 spare groups, 116.0 um2, 2.04% of the cell area
    [INFO FLW-0941] Constraints, macros and supplies pass

.. image:: gla_gate_place.png

Grey: SRAMs. Blue: cells. Red: spare groups.

Spare names
-----------

The first placement named the spare cells ``spare_N_M`` and locked every
instance whose name began with ``spare_``. The gate's RTL has registers of
its own called ``spare_scale`` and ``spare_word`` (146 flops), which were
locked too and could not be sized. The spare cells are now named
``SPARE_GN_M`` and found by that exact pattern, and the gate was placed
again from its floorplan. The figures below are from the second run.

Timing at placement
-------------------

Setup at the slow corner (SS, 0.63 V, 100 C) with placement parasitics,
ideal clocks, 5% derates and 10% on the SRAMs (an estimate, since the SRAM
has only a typical view):

====================== ==========
figure                 value
====================== ==========
worst setup slack      -261.9 ps
total negative slack   -10,970 ps
violating endpoints    121
worst slack at FF      +209.6 ps
cells after repair     45,952 (taps and macros excluded)
SLVT share             7.5%
placed utilization     55.7%
====================== ==========

The worst paths, grouped by where they start and end::

    -261.9  u_decay.digit_count[1]$_SDFFE_PP0P_/QN -> u_decay.value[41]$_DFFE_PP_/D     (65 endpoints)
     -97.1  item_2[3]$_DFF_P_/QN -> shift_3[1][15]$_DFFE_PP_/D                          (16 endpoints)
     -42.3  head_word[102]$_DFF_P_/QN -> u_log.u_mu_low.u_table.mu[0]$_DFF_P_/D
     -40.2  u_log.ring[0][27]$_DFF_P_/QN -> u_log.sum_high_b[21]$_DFF_P_/D
     -18.7  u_sequencer.part[1]$_SDFFE_PP0P_/QN -> u_log.u_mu_high.u_table.mu[1]$_DFF_P_/D
     -13.8  g_units[1].u_rescale.significand_b[1]$_DFF_P_/QN -> g_units[1].u_rescale.product_c[21]$_DFF_P_/D
      -5.8  lane1_op_ready -> u_sequencer.pending[1]$_SDFF_PP0_/D

The decay unit's digit count to its value register is the one path that
placement repair cannot close. It needs another pipeline stage or a
shorter select in the RTL. The shifts into ``shift_3`` from ``item_2`` miss
by up to 97 ps and also want RTL work. The rest are within reach of timing
repair after the clock tree.

Static drop estimate
--------------------

``flow/ir_estimate.tcl`` on the placed gate, with each SRAM at 3 mW, the
default switching activity, and the M6 straps as sources::

    Average IR drop  : 1.13e-03 V
    Worstcase IR drop: 4.77e-02 V
    Percentage drop  : 7.57 %

The average drop (0.18%) is well inside the partition's 1%, but the worst
node (x = 101 um, y = 143 um, in the logic region) is at 7.6%. The cause has
not been found yet. A grid that is dense everywhere would not give a single
hot spot this deep, so we suspect missing vias between the rails and the M5
straps there. This is a known miss of the 1% budget.

Not run: clock tree, hold, routing, and the shift mode at placement.
