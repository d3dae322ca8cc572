Integration notes
=================

Hickory-GLA (``gla_top``) is delivered as one hard block for each compute
tile. It sits between the projection engine on its west edge and the
output-norm unit on its east edge, and the tile's register bus reaches it on
the north edge. The engine needs no register write before use. It starts
work when a chunk arrives on the input stream and returns the chunk's
attention output on the output stream.

Exact port behaviour is given in the interface document, and the number
formats and beat order in the specification.

Clocks
------

The block has two clocks, with no frequency or phase relation between them.
Every crossing is synchronized inside.

========= ========= ======================= ==================
clock     pin side  function mode           shift mode
========= ========= ======================= ==================
clk       south     900 MHz (1.111 ns)      100 MHz (10 ns)
reg_clk   north     125 MHz (8 ns)          100 MHz (10 ns)
========= ========= ======================= ==================

Both clocks must run whenever the block is used. A register access is
performed in the ``clk`` domain, so it does not complete while ``clk`` is
stopped, and the reset behaviour below relies on edges of both clocks.

The port budgets are measured from the mean clock arrival at the block's
port flops. The Liberty view carries the block's clock insertion delay, and
the chip clock tree must be balanced against it.

Resets
------

``rst_n`` resets the core and ``reg_rst_n`` resets the register port. Both
are active low and may be asserted at any time, in any phase of either
clock, alone or together. They are synchronized inside, so the reset
controller needs no relation to either clock.

Each reset must be held low for at least 48 ns with both clocks running,
which is 43 cycles of ``clk`` and six of ``reg_clk`` at their functional
frequencies. With slower clocks the reset must cover the same number of
cycles. The edge-by-edge rules are in the interface document (section
Resets).

- ``rst_n`` alone drops every chunk in flight and returns the registers to
  their reset values. Both streams close within three ``clk`` edges, and
  after release the block discards input beats until one carries the
  start flag. The register port keeps running, and an access that meets
  the reset is performed once.
- ``reg_rst_n`` alone closes the register port within three ``reg_clk``
  edges. An access in flight is performed once or not at all, so the
  master must be reset with it. The core, both streams and the register
  contents are not affected.
- Both together return the block to its power-up state, apart from the
  contents of its memories.

In test mode the reset synchronizers are bypassed, and the reset pins reach
the logic directly.

Input stream
------------

The projection engine sends each 64-token chunk as 2,048 beats on a
valid/ready handshake. Once ``in_valid`` is high, it and the beat must stay
unchanged until the beat is taken. A chunk carries, for each 16-token
sub-chunk and for heads 0 to 3 in turn, the gate logits, queries, keys and
values of that head, 32 beats each. Gate logits, queries and keys are sent
token by token and values transposed, as the specification gives in its
section Schedule.

Each beat holds 32 E4M3 elements with one E8M0 scale code (``in_scale``)
and the tag ``{start, kind[1:0], head[1:0]}`` (``in_tag``). ``in_last``
marks beat 2,047 of each chunk. The projection engine must keep to these
rules:

- The start flag is set on the first beat of the first chunk of a
  sequence, and only there.
- A sequence is padded to a multiple of 64 tokens with keys of 0, values of
  0 and gate logits of 16 or more (element 0x58 at scale code 127 is 16).
  Padding tokens get outputs like any other token, and the sink drops them.
- The scale code 0xFF is reserved and must not be sent, and neither must
  the E4M3 NaN code. The block reads them as 2^128 and +-480.
- After a core reset the projection engine starts a new sequence. The
  block discards beats until one carries the start flag
  (``STATUS.SYNCING``), and the old sequence cannot be resumed.

The block steers beats by their position in the chunk. A tag or
``in_last`` that does not match the position sets ``STATUS.ORDER_ERR``,
but the beat is used as if it matched. A stream that has lost or gained a
beat therefore stays misaligned until a core reset and a new sequence.

Each beat is split into two internal words, so over a burst the block takes
at most one beat every two cycles. With its two-beat buffer empty it can
take two beats on consecutive edges, and it discards beats (SYNCING) at one
a cycle. It takes a chunk in 46,496 cycles in steady state, and
``in_ready`` can stay low for most of a sub-chunk step (about 10,000 cycles)
while the lanes finish the step. The requirement is
60,000 cycles a chunk, load included.

Output stream
-------------

The block returns 1,024 beats a chunk on a valid/ready handshake. Once
``out_valid`` is high, it and the beat stay unchanged until taken. Each
sub-chunk step sends 256 beats in the order token (0 to 15), 16-column
group (0 to 3), head (0 to 3), and each beat holds the 16 BF16 outputs of
one token, group and head.
``out_last`` marks the last beat of a chunk. The beats carry no tag, so the
sink counts them from ``out_last``. After a core reset the next beat is the
first of a chunk, so the sink restarts its count.

Outputs are finite BF16 values. The block saturates instead of producing
Inf or NaN, and a zero result is +0.

A sink that holds ``out_ready`` low stalls the lanes, and through them the
input stream. To avoid a deadlock, the output-norm unit must not make
``out_ready`` wait for the block to accept further input.

Register port
-------------

The register port is a four-phase request and acknowledge handshake on
``reg_clk``, with a 12-bit byte address and 32-bit data. The master raises
``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable, holds
them until ``reg_ack`` is high, lowers ``reg_req``, and raises it again only
after it has seen ``reg_ack`` low. ``reg_rdata`` is valid while ``reg_ack``
is high.

The registers report status only:

- ``ID`` identifies the block.
- ``STATUS`` holds ``BUSY``, ``ORDER_ERR``, ``SYNCING`` and, in revision
  B0, ``SCALE_ERR``.
- ``CHUNK_COUNT`` counts chunks whose last output beat has been taken.
- ``WRITE_COUNT`` and ``SCRATCH`` serve to test the port.

Addresses and bit positions are in the interface document (section
Registers).

Test
----

The block has full scan. ``scan_en`` and ``test_mode`` are 1 in shift mode
and must be held at 0 in function mode. The chains are fed through
``scan_in`` and read through ``scan_out`` (five of each), and each chain
stays within one clock domain. Clock gates are transparent while
``scan_en`` is 1.

Boundary timing
---------------

The block is timed in function mode with these external budgets, with a
``BUFx4_ASAP7_75t_R`` driving every input and 10 fF on every output.

.. list-table::
   :header-rows: 1
   :widths: 16 8 42 10 24

   * - Interface
     - Side
     - Pins
     - Clock
     - External budget
   * - input stream
     - west
     - ``in_valid``, ``in_data``, ``in_scale``, ``in_tag``, ``in_last``
     - clk
     - 722 ps input delay
   * - input stream
     - west
     - ``in_ready``
     - clk
     - 722 ps output delay
   * - output stream
     - east
     - ``out_valid``, ``out_data``, ``out_last``
     - clk
     - 500 ps output delay
   * - output stream
     - east
     - ``out_ready``
     - clk
     - 445 ps input delay
   * - register port
     - north
     - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - reg_clk
     - 4 ns input delay
   * - register port
     - north
     - ``reg_ack``, ``reg_rdata``
     - reg_clk
     - 4 ns output delay
   * - core clock and reset
     - south
     - ``clk``, ``rst_n`` (centre of the edge)
     -
     -
   * - register clock and reset
     - north
     - ``reg_clk``, ``reg_rst_n``
     -
     -
   * - test
     - south
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - shift mode
     - 4 ns each way

The input budget leaves about 389 ps inside the block at both ends of the
handshake, so ``in_data`` is captured by flops at the pins and ``in_ready``
comes straight from a flop. The projection engine has the remaining 722 ps
at each end for its own logic and the route.

Physical
--------

The block is a 2:1 rectangle. Its signals use M1 to M7, M8 and M9 carry
its power grid, and its supply pins are on M9.

The static IR-drop limit is 3% of the supply on each rail, of which 2% is
allowed in the top level and 1% inside each partition. It is measured from
the M9 feed points, so the drop in the chip grid up to those points is not
part of it. Each of the 34 SRAMs is taken at 3 mW.

The kit has no layout for ``fakeram_256x128``, so the 34 memories are empty
cells in the GDS, and the kit's LEF gives their outline.

Hand-off views
--------------

The Makefile builds these views from the final routed database of revision
A0. Revision B0 is not built yet.

=========== ================================================================
view        contents
=========== ================================================================
GDS         layout of ``gla_top`` with its lanes and gate unit merged
LEF         abstract with outline, signal pins, supply pins on M9 and
            obstructions on M1 to M8
Liberty     timing model at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and
            FF (0.77 V, 0 C), one file a corner
netlist     Verilog netlist of each level after routing, scan included
SPEF        parasitics of each level from the kit's one set of extraction
            rules
SDC         constraints of the ``func`` and ``shift`` modes at each corner
=========== ================================================================

Each level's SDC comes once for each mode and corner (for example
``gla_top_func_WC.sdc``, with WC, TC and BC for SS, TT and FF). It holds
the constraints as sign-off reads them on the final layout, with propagated
clocks, and loads in an SDC timer with the level's netlist and the Liberty
views of its corner. Every port budget counts from the clock pin of one
register near the mean clock arrival at that corner, and the file names
that pin, so the files of one mode differ only in it. The Liberty views
are written without input driving cells and with propagated clocks, so
they carry the block's clock insertion delay. In shift mode OpenSTA passes
no rising clock edge through a clock gate whose test enable is held high,
so it leaves the registers behind the clock gates untimed, and a budget
that counts from one of them is unconstrained there.

The SRAM timing rests on the kit's typical-only view with a 10% derate, so
the SS and FF figures of the Liberty view are estimates. For chip
simulation the RTL in ``rtl/`` runs with the behavioural memory model in
``sim/``.

Revision B0 keeps the outline and pins of A0, changes only M1 and above,
and is to be delivered with its own set of these views. It flushes subnormal
results of the state write-back to zero and sets ``STATUS.SCALE_ERR`` on a
beat with the reserved scale code, a bit that reads 0 in A0.

Open items
----------

These figures come from the physical flow, which is still running:

- Outline size. At the planned cell counts it is about 584 x 292 um, and it
  is recomputed from the first synthesis.
- Pin positions and layers on each edge.
- M9 feed points (pitch and positions) assumed for the 2% top-level IR-drop
  budget, which the chip grid must provide.
- Clock insertion delay of ``clk`` and ``reg_clk``.
- Power at the sustained workload.
- Length of each scan chain.
