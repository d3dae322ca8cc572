Runs
====

Every run below is from a clean build folder with the installed ORFS,
OpenROAD and yosys, four threads. Timing is at the slow corner with
placement parasitics and ideal clocks, so it is an estimate, and every
figure that depends on the SRAMs rests on their typical-only view. Hold,
overflow and DRC wait for later stages.

======================= ================ ======== ======== ======= ======== ======= ============ ====================
run                     stage reached    WNS (ps) TNS (ps) hold    overflow DRC     area         record
======================= ================ ======== ======== ======= ======== ======= ============ ====================
synth gla_lane, first   synthesis        n/a      n/a      n/a     n/a      n/a     17,218 um2   `synthesis`_
synth gla_lane          synthesis        n/a      n/a      n/a     n/a      n/a     17,087 um2   `synthesis`_
synth gla_gate          synthesis        n/a      n/a      n/a     n/a      n/a     13,945 um2   `synthesis`_
floorplan gla_gate, dev PDN, failed      n/a      n/a      n/a     n/a      n/a     n/a          `floorplan_grid`_
floorplan gla_lane      PDN, failed      n/a      n/a      n/a     n/a      n/a     n/a          `floorplan_grid`_
place gla_lane          detailed, failed n/a      n/a      n/a     n/a      n/a     n/a          `lane_legalization`_
place gla_lane          detailed, failed n/a      n/a      n/a     n/a      n/a     n/a          `lane_legalization`_
place gla_gate          detailed place   -261.9   -10,970  not run not run  not run 55.7% placed `gla_gate_place`_
check gla_gate          check            n/a      n/a      n/a     n/a      n/a     n/a          `floorplan_check`_
bench, gla_top RTL      bench            n/a      n/a      n/a     n/a      n/a     n/a          `bench_and_mutants`_
mutants, gla_top RTL    mutants          n/a      n/a      n/a     n/a      n/a     n/a          `bench_and_mutants`_
estimate gla_gate       global place     +65      0        n/a     n/a      n/a     40,631 cells `gate_pipelining`_
gla_top                 not run
======================= ================ ======== ======== ======= ======== ======= ============ ====================

.. _synthesis: synthesis.rst
.. _floorplan_grid: floorplan_grid.rst
.. _lane_legalization: lane_legalization.rst
.. _gla_gate_place: gla_gate_place.rst
.. _floorplan_check: floorplan_check.rst
.. _bench_and_mutants: bench_and_mutants.rst
.. _gate_pipelining: gate_pipelining.rst

The "dev" run used a development netlist with the gate's ports and SRAMs,
before the gate's RTL synthesized. It is no part of the design.

What is not run yet: the lane's placement after the last two fixes (its RTL
changed again and it was being synthesized once more), the partition views
of the lane, and the top level, which reads those views.
