Floorplan power grid check
==========================

The grid check after ``pdngen`` (``flow/pdn_check.tcl``) failed twice while
the partition floorplans were brought up. Both runs stopped in
``2_4_floorplan_pdn``.

Rails in the SRAM pin channels
------------------------------

The first gate floorplan, on a development netlist with the gate's ports and
six SRAMs, kept standard-cell rows in the 7 um pin channels::

    [WARNING PSM-0038] Unconnected shape on net VSS at (17.766um, -0.009um) - (22.680um, 0.009um), layer: M1.
    [WARNING PSM-0039] Unconnected instance spare_40_0/VSS at location (18.009um, 0.000um).
    [ERROR PSM-0069] Check connectivity failed on VSS.

The rail segments between two SRAMs are about 5 um long after the keep-outs,
shorter than the 5.4 um pitch of the M5 straps, so some of them meet no
strap. Those rows are also below the 14 um that tapcell needs to place a
tap. We now drop every row shorter than 14 um in the partitions
(``tapcell -row_min_width 14``) and make each pin channel a hard keep-out,
kept for the SRAM pin wires alone. Hold buffers for the SRAM inputs go to
the channel's mouth. The spare groups that had landed in a channel moved
out with the rows.

Rail on the core edge
---------------------

The first real lane floorplan then failed on its bottom row::

    [WARNING PSM-0038] Unconnected shape on net VSS at (177.984um, -0.009um) - (224.100um, 0.009um), layer: M1.
    [WARNING PSM-0039] Unconnected instance TAP_TAPCELL_ROW_0_8_2223/VSS at location (202.986um, 0.000um).
    [ERROR PSM-0069] Check connectivity failed on VSS.

With the core equal to the die, the lowest rail lies half outside the die
and gets no via to the M5 straps. The core now sits two rows (0.54 um) inside
the die at every level (``CORE_MARGIN``, and the top's ``CORE_AREA``).

=========================== ============== ==================
run                         before         after
=========================== ============== ==================
gate, channel rows          VSS: 674 PSM   VDD and VSS connected
lane, bottom rail           VSS: 5 PSM     VDD and VSS connected
=========================== ============== ==================

Not checked: the grid's static drop. The 1% budget of each partition and the
2% of the top have not been analysed.
