Top supply grid for the partitions' load
========================================

Sign-off's ir step on the top (routed run s7, threshold-swap ECO database;
`gla_top_signoff`_) read a static drop of 3.23% on VDD and 2.67% on VSS
against the requirements' 2%. It adds each partition's power (66.9 mW a
lane, 44.2 mW the gate, from their own sign-off runs) at the partition's
M6 pins along its centre line. Its segment currents (ir/VDD.current.csv of
that run) show up to 4.7 mA on a single M6 pin segment at a lane's centre
line, 3.3 mA up one M6-M7 via array, and 3.6 mA along 1.7 um of a 0.288 um
M7 strap to the nearest M8 strap. M8 straps stood every 21.6 um, while the
partitions' M6 pins stand every 5.4 um, so most M6 pins met M7 several
micrometres from any M8 strap; M9 straps every 21.6 um left lane 0's centre
line about 10 um of M8 from the nearest one.

Probe
-----

scripts/power/grid_probe.tcl loads a floorplan database (grid built,
partitions placed, standard cells not yet placed and removed), gives each
partition instance the power above and the top's own cells none, sets the
layers' resistances that sign-off's ir step sets, feeds the net over its M9
pins as sign-off does, and runs OpenROAD's static analysis. It is a design
probe only: it judges nothing.

============================================ ========= =========
floorplan database                           VDD drop  VSS drop
============================================ ========= =========
run s7 (M8 and M9 every 21.6 um)             3.23%     2.67%
M8 every 5.4 um, M9 every 10.8 um            1.36%     1.06%
============================================ ========= =========

On the old grid the probe gives sign-off's own figures for the routed
database to two decimals, so the top's own cells (about 6 mW) do not set the
worst node. The new grid (flow/pdn_top.tcl) changes only M8 and M9, which
carry no signal at the top (routing stops at M7), so placement and routing
see the same resources. The full sign-off run of the routed base run with
this grid read the same: 1.36% on VDD and 1.06% on VSS, and the ir check
passed (`gla_top_base`_).

.. _gla_top_signoff: gla_top_signoff.rst
.. _gla_top_base: gla_top_base.rst
