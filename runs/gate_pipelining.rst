Gate pipelining at 1.111 ns
===========================

The gate's first placement (``gla_gate_place``) missed the clock by
261.9 ps, and a timing estimate of the unchanged RTL showed more behind it.
The estimate is the flow's own synthesis (WC corner, LVT, RVT and SLVT, no
adder map, the project's dont-use list), the project's macro and pin
scripts, a global placement at 54% utilization, ``repair_design``, and
openroad at SS with ``constraints/gla_gate_func.sdc`` and ideal clocks. It
is an estimate: no clock tree, no routing, and the SRAMs on their
typical-only view.

Causes
------

- The decay unit formed a 54 x 8 product, added it to the partial product
  and subtracted in one cycle (-760 ps).
- Yosys had moved the log-gate table's input register to its output, so the
  feed select, the normalization and the table shared a cycle (-631 ps).
- The raw-key scales were read through a 256:1 multiplexer (-397 ps).
- The element select and the 16-bit subtract of the rescale path shared a
  cycle (-404 ps), and the rescale units formed exponents and products in
  series (-313 ps).

Fixes
-----

The decay runs as a pipeline with a carry-save product register and its
own subtract cycle (17 cycles a value instead of 13.5). The log-gate table
stores its two constant cases at unused offsets, so its output goes straight
into a register. The raw-key scales rotate through sixteen 128-bit
registers that are read at a fixed byte. The element select and the
subtract take a cycle each, and the rescale units prepare exponents a stage
early. No result bit changed: mu over all 65,536 inputs, d over every 20-bit
fraction and the rescale over 2^30 inputs give 0 mismatches, and the top
bench passes all ten runs.

========================================== ================ ===============
figure                                     before           after
========================================== ================ ===============
worst stage, decay loop                    -760 ps          +103 ps
worst stage, rescale units                 -313 ps          +70 ps
WNS / TNS at the estimate                  -760 / -111,720  -1.2 / -1.2 ps
WNS after repair_timing (size, swap)       not run          +65 ps
cells (flow synthesis)                     43,376           40,631
flip-flops                                 8,064            8,379
chunk time (bench ``workload``)            48,649           48,852
========================================== ================ ===============

The remaining -1.2 ps before repair is on the ``laneN_op_valid`` ports,
whose last gate drives a long wire to the east and west faces; sizing
clears it. Not run: the gate's full flow on this RTL (placement, clock tree,
routing, hold).
