Hickory-GLA interface
=====================

The engine has three interfaces besides its clocks and resets: the input
stream from the projection engine on the west edge, the output stream to the
output-norm unit on the east edge, and the register port on the north edge.
Number formats and the order of operands are given in the specification.

Ports
-----

============== ===== ====== ========= ===============================================
port           dir   width  clock     function
============== ===== ====== ========= ===============================================
clk            in    1                core clock, 900 MHz
rst_n          in    1      async     core reset, active low
reg_clk        in    1                register port clock, 125 MHz
reg_rst_n      in    1      async     register port reset, active low
in_valid       in    1      clk       input beat valid
in_data        in    256    clk       32 E4M3 elements, element i in bits 8i+7:8i
in_scale       in    8      clk       E8M0 scale code of the beat
in_tag         in    5      clk       {start, kind[1:0], head[1:0]}
in_last        in    1      clk       last beat of a chunk
in_ready       out   1      clk       input beat accepted when valid and ready
out_valid      out   1      clk       output beat valid
out_data       out   256    clk       16 BF16 values, column 16g+j in bits 16j+15:16j
out_last       out   1      clk       last beat of a chunk
out_ready      in    1      clk       output beat taken when valid and ready
reg_req        in    1      reg_clk   request, four-phase
reg_we         in    1      reg_clk   1 for a write
reg_addr       in    12     reg_clk   byte address, bits 1:0 ignored
reg_wdata      in    32     reg_clk   write data
reg_ack        out   1      reg_clk   acknowledge, four-phase
reg_rdata      out   32     reg_clk   read data, valid while reg_ack is high
scan_en        in    1                scan shift enable
test_mode      in    1                test mode (reset synchronizers bypassed)
scan_in        in    5                scan chain inputs
scan_out       out   5                scan chain outputs
============== ===== ====== ========= ===============================================

The tag's kind is 0 for G, 1 for Q, 2 for K and 3 for V.

Input stream
------------

A beat is transferred on a rising edge of ``clk`` where ``in_valid`` and
``in_ready`` are both high. ``in_valid`` must stay high and the beat stable
until it is taken. A chunk is 2,048 beats in the order that the specification
gives. The engine steers beats by their position in the chunk. It checks the
tag and ``in_last`` against that position, and a mismatch sets
``STATUS.ORDER_ERR`` without changing how the beat is used. A start flag on a
beat other than a chunk's first is ignored and sets ``ORDER_ERR`` as well.

``in_ready`` comes from a flip-flop at the pin and does not depend on
``in_valid`` in the same cycle. The input stage turns each beat into two
internal words, so over a burst it accepts at most one beat every two
cycles. With its two-beat buffer empty it can take two beats on
consecutive edges, and it discards beats (SYNCING) at one a cycle.

Output stream
-------------

A beat is transferred on a rising edge of ``clk`` where ``out_valid`` and
``out_ready`` are both high. Once ``out_valid`` is high, it and the beat stay
unchanged until taken. The beats of a step leave in the order token, group of
16 columns, head, and ``out_last`` marks the final beat of a chunk. A sink
that holds ``out_ready`` low stalls the lanes, and through them the input.

Register port
-------------

An access is a four-phase handshake on ``reg_clk``. The master raises
``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable, the engine
performs the access in the ``clk`` domain and raises ``reg_ack`` (with
``reg_rdata`` for a read), the master lowers ``reg_req``, and the engine
lowers ``reg_ack``. Outside resets, and at the specified clock frequencies,
``reg_ack`` rises within five ``reg_clk`` cycles after ``reg_req`` rises, or
within seven when ``reg_req`` rises less than two ``reg_clk`` cycles after
``reg_ack`` fell, or within eight when it rises less than three ``reg_clk``
cycles after ``reg_rst_n`` rose, and falls at the first ``reg_clk`` edge at
which ``reg_req`` is low. The master holds address and data until ``reg_ack`` is
high, and raises ``reg_req`` again only after it has seen ``reg_ack`` low.
Each access is performed exactly once. A write returns the register's old
value on ``reg_rdata``.

Registers
~~~~~~~~~

Registers are 32 bits wide at word addresses. An unmapped address reads 0,
and a write to it is ignored apart from ``WRITE_COUNT``. All registers live
in the ``clk`` domain and are cleared by ``rst_n``.

======= ============ ====== ================================================
address name         access contents
======= ============ ====== ================================================
0x000   ID           RO     0x474C4131
0x004   STATUS       mixed  bit 0 BUSY (RO), bit 1 ORDER_ERR (W1C),
                            bit 2 SCALE_ERR (W1C, revision B0; reads 0 in A0),
                            bit 3 SYNCING (RO)
0x008   CHUNK_COUNT  RO     chunks whose last output beat has been taken,
                            wrapping
0x00C   WRITE_COUNT  RO     register writes performed, wrapping
0x010   SCRATCH      RW     read/write data, no effect
======= ============ ====== ================================================

- BUSY is 1 while any chunk whose first beat was accepted has not yet had
  its last output beat taken.
- SYNCING is 1 after a core reset until a beat with the start flag is
  accepted. Beats accepted while it is 1 are discarded unchecked: they
  never set ORDER_ERR.
- ORDER_ERR and SCALE_ERR are set by the input stage and cleared by writing
  1. ORDER_ERR is set at the edge that accepts the mismatched beat, however
  long the beat then waits in the input stage. A write that clears a bit in
  the same cycle as the input stage sets it leaves the bit set.
- A read returns a register's value before any update in the cycle in which
  it is performed.

Resets
------

Either reset may be asserted at any time, in any phase of either clock. Each
must be held low for at least 48 ns, which covers six cycles of ``reg_clk``
and 43 of ``clk``: the two synchronizer stages, the port flop and the
registered reset fan-out in each domain. The register port needs the core
reset to last at least one ``reg_clk`` period, since the core reset reaches
the acknowledge logic through a synchronizer in that domain.

Core reset alone
~~~~~~~~~~~~~~~~

- ``in_ready`` and ``out_valid`` fall at one of the first three rising edges
  of ``clk`` after ``rst_n`` falls. A beat transferred at those edges belongs
  to the chunk being discarded. No beat is transferred on either stream from
  the fourth edge until the reset has ended.
- All chunks in flight are lost, and all registers return to their reset
  values. The state is not cleared, since the next chunk is a starting step.
- After the reset ends, ``in_ready`` rises within 16 cycles, and beats are
  accepted and discarded (``SYNCING``) until one carries the start flag.
- The register port keeps running. An access that has been acknowledged
  keeps ``reg_ack`` high until ``reg_req`` falls, as usual. An access that has
  not been acknowledged waits, and is performed once after the core reset
  ends. ``reg_ack`` does not rise while the core is in reset.

Register port reset alone
~~~~~~~~~~~~~~~~~~~~~~~~~

- ``reg_ack`` falls at one of the first three rising edges of ``reg_clk``
  after ``reg_rst_n`` falls, and stays low until the reset has ended.
- An access in flight is performed once or not at all, never twice. Its
  master is taken to be reset as well.
- The core and both streams keep running, and the registers keep their
  values.
- A request raised in the first ``reg_clk`` cycle after the reset ends is
  acknowledged normally.

Both resets together
~~~~~~~~~~~~~~~~~~~~

The outcome is the union of the two cases above. The engine returns to the
state after power-up, apart from the contents of its memories.
