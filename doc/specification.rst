Hickory-GLA specification
=========================

Hickory-GLA is the gated linear-attention engine of one compute tile. It
takes the projections of four heads (head dimension 64) as an MXFP8 stream
from the west, keeps each head's 64x64 FP32 state, and returns the attention
output as a BF16 stream to the east. A register port on the north side
reports status. The kit is ASAP7, and every memory is the kit's
``fakeram_256x128``.

The design has three levels. ``gla_lane`` is hardened once and placed four
times (``u_lane0`` to ``u_lane3``, one per head). ``gla_gate`` is hardened
once (``u_gate``). ``gla_top`` holds the input stage, the register port and
register file, the sequencer and the output merge, and instantiates the five
partitions.

This document fixes every number format, conversion and ordering that the
reference model and the testbench depend on. The ports and registers seen
from outside are specified in the interface document. Where this document
departs from the architecture plan, the design review table gives the case
and the reason.

Algorithm
---------

We process each 64-token chunk as four steps of 16-token sub-chunks. All
logarithms of gates are kept in base 2. For head h, token t of a sub-chunk
and key dimension k:

- the gate logit g is decoded from MXFP8 (below);
- the log gate is lambda = log2(sigmoid(g)) / 16, clamped so that
  lambda >= -4 log2(e). This is the plan's a = logsigmoid(g)/16 clamped to
  [-4, 0], multiplied by log2(e);
- beta[t] is the inclusive prefix sum of lambda from the sub-chunk's first
  token, and epsilon = beta[15];
- Q~[t] = q[t] 2^beta[t], K~[s] = k[s] 2^(epsilon - beta[s]),
  K''[s] = k[s] 2^(-beta[s]) and the decay d = 2^epsilon;
- the output is o[t, v] = sum_k Q~[t,k] S[k,v] + sum_(s <= t) A[t,s] V[s,v],
  with A[t,s] = sum_k Q~[t,k] K''[s,k];
- the state update is S[k,v] <- d[k] S[k,v] + U[k,v], with
  U[k,v] = sum_s K~[s,k] V[s,v].

This is exact GLA algebra, with exp(x) written as 2^(x log2 e). A chunk's
state update is the product of its four step updates, so the state pass runs
once per sub-chunk step. The gate's buffers then hold one sub-chunk, every
reference point lies inside one sub-chunk, and the output needs no
off-diagonal sub-chunk blocks. A chunk-level pass would need four times the
gate's buffers and per-dimension factors along the output reduction.

Sequences
~~~~~~~~~

A sequence starts with a chunk whose first beat carries the start flag. In a
starting step (the first step of such a chunk) the state term of the output
is forced to zero and the pass writes U without reading S, so neither an
unwritten SRAM nor an old state can leak into a new sequence. The first step
after a core reset is a starting step as well. After a core reset the input
stage accepts and discards beats until one carries the start flag, and the
chunk begins there. The projection engine pads a sequence to a multiple of 64
tokens with k = 0, v = 0 and a gate logit of 16 or more, whose lambda is
exactly 0.

Number formats
--------------

Input elements
~~~~~~~~~~~~~~

Every input element is an OCP E4M3 byte (sign, 4-bit exponent e with bias 7,
3-bit mantissa m) with the beat's E8M0 scale code c. Its value is

- (-1)^sign x (8 + m) x 2^(e - 10) x 2^(c - 127) for e > 0,
- (-1)^sign x m x 2^(-9) x 2^(c - 127) for e = 0.

The engine gives the NaN code (S.1111.111) no meaning and reads it as +-480.
In revision A0 the reserved scale code 0xFF has no meaning either and scales
by 2^128. Revision B0 adds a sticky status bit for it.

Internal formats
~~~~~~~~~~~~~~~~

- BF16 and FP32 are IEEE-754 binary formats. No Inf, NaN or negative zero is
  ever produced: every conversion saturates at the largest finite value of
  its format, and a result of zero is +0.
- BF16 results are never subnormal. A value whose magnitude, rounded to 8
  significant bits, is below 2^-126 becomes +0.
- FP32 results keep subnormals (gradual underflow) in revision A0.
- MXFP8 results (K~) are E4M3 with saturation at +-448 and subnormals kept,
  in blocks of 16 with one E8M0 scale.

Every conversion rounds to nearest, ties to even, from the exact value of its
defined expression, unless stated otherwise. Where that value is irrational
no tie can occur.

Gate unit
---------

Log gates
~~~~~~~~~

With g the decoded gate logit, the log-gate magnitude in units of 2^-20 is

  mu = min(6051102, round(2^16 x log2(1 + e^(-g))))

so that lambda = -mu x 2^-20. 6051102 is round(2^20 x 4 log2 e), the clamp.
The value is exact for every representable g. For g >= 16 it is 0, for
abs(g) < 2^-18 it is 65536, and for g <= -64 it is the clamp.

For each head, token t (0 to 15) and dimension k of a sub-chunk:

- B[t,k] = sum over u <= t of mu[u,k], an exact integer below 2^27;
- b16[t,k] = floor((B[t,k] + 1024) / 2048), the 16-bit stored value, in
  units of 2^-9 (at most 47274);
- e16[k] = b16[15,k] and E[k] = B[15,k].

Rescaled operands
~~~~~~~~~~~~~~~~~

With q, k the decoded query and key elements:

- Q~[t,k] = BF16(q[t,k] x 2^(-b16[t,k] / 512));
- K''[s,k] = BF16(k[s,k] x 2^(b16[s,k] / 512));
- K~: with x[s,k] = k[s,k] x 2^(-(e16[k] - b16[s,k]) / 512), each key
  dimension k forms one block of the 16 tokens. Its scale code is
  c = clamp(floor(log2(max_s abs(x[s,k]))) - 8 + 127, 0, 254), or 0 when every
  x[s,k] is zero, and its elements are E4M3(x[s,k] / 2^(c - 127));
- d[k] = FP32(2^(-E[k] / 2^20)).

V passes through the gate unchanged, with its scale.

Lane
----

Operands of the dot-product array
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The array takes up to 16 pairs of operands a cycle. Each operand is a sign, a
10-bit signed exponent X and an 8-bit significand M, with value
(-1)^sign x M x 2^(X - 7):

- a BF16 normal with biased exponent eb and mantissa f: M = 128 + f,
  X = eb - 127; a BF16 zero: M = 0;
- an E4M3 element with scale code c: M = 16 (8 + m), X = e - 7 + c - 127
  for e > 0, and M = 16 m, X = -6 + c - 127 for e = 0.

Accumulator
~~~~~~~~~~~

Each product has the 16-bit magnitude P = Mx My, the sign of the two signs'
difference, and the exponent Y = Xx + Xy, for the value P x 2^(Y - 14). In
each cycle:

1. Ymax is the largest Y among products with P != 0. A cycle whose products
   are all zero leaves the accumulator unchanged.
2. Each product is aligned with truncation of its magnitude,
   a = floor(P x 2^(24 - (Ymax - Y))), and takes its sign.
3. The partial sum C is the exact sum of the aligned products, worth
   C x 2^(Ymax - 38).

The accumulator is a 48-bit two's-complement register acc with a block
exponent Z, worth acc x 2^(Z - 38). The first non-zero cycle of an
accumulation loads acc = C and Z = Ymax. Each later non-zero cycle computes
N = max(Z, Ymax), acc = (acc >> (N - Z)) + (C >> (N - Ymax)) with arithmetic
(flooring) right shifts, and Z = N. This add and its feedback close in one
cycle.

A cycle with a non-zero product counts as non-zero and sets Z, even when its
aligned products cancel to C = 0. A shift by 48 or more gives 0 or -1. An
accumulation with no non-zero cycle gives +0. The operand exponent X lies in
[-133, 136] and Y in [-266, 272].

Saturation is never needed. A product is below 2^16, so abs(C) < 16 x 2^40 =
2^44. No accumulation has more than 8 non-zero cycles, and each shift only
reduces magnitudes apart from flooring, so abs(acc) stays below 2^47.

Conversion from the accumulator is rounded to nearest even from the exact
value acc x 2^(Z - 38), with the saturation and zero rules of the target
format.

Accumulations
~~~~~~~~~~~~~

The order of cycles is fixed, since truncation depends on it.

============ ================================================== ==========
result       cycles, in order                                   result
============ ================================================== ==========
A[t,s], s<=t c = 0..7: Q~[t,k] K''[s,k] for k = 8c .. 8c+7      BF16
o[t,v]       c = 0..3: Q~[t,k] Sb[k,v] for k = 16c .. 16c+15;   BF16
             then A[t,s] V[s,v] for s = 0..15 (A = 0 for s > t)
U[k,v]       one cycle: K~[s,k] V[s,v] for s = 0..15            FP32
============ ================================================== ==========

Sb is the state converted to BF16. In a starting step the four state cycles
of o contribute nothing (their operands are forced to zero).

State pass
~~~~~~~~~~

For every k and v, in a step that is not a starting step,
p = FP32(d[k] x S[k,v]) and S[k,v] <- FP32(p + U[k,v]), each rounded to
nearest even with subnormals kept (A0) and saturated. In a starting step
S[k,v] <- U[k,v].

Revision B0 flushes a subnormal result of the write-back to +0.

Schedule
--------

The input stream carries, for each sub-chunk i (0 to 3) and head h (0 to 3)
in order, G, Q, K and V of that head, 32 beats each, 2,048 beats a chunk.
G, Q and K are token-major: beat 2t + j holds dimensions 32j to 32j + 31 of
token t. V is transposed: beat j holds value dimensions 2j (elements 0 to 15)
and 2j + 1 (elements 16 to 31), token s of each in element s. Element i of a
beat is ``in_data[8i+7:8i]``.

Each lane runs the same schedule on its head, and the sequencer starts the
four lanes together once the gate has delivered all operands of the step.
Within a step:

1. For each token t: read the Q~ row of t into flops (8 words), compute
   A[t,0..t] (8 cycles a score, A row held in flops), then the 64 outputs of
   t in 16 groups of four columns. A group gathers Sb for 16 key dimensions
   and four columns in four state reads, into a double-buffered 64-entry BF16
   buffer, runs one dot product a cycle into four accumulators, one per
   column, and ends with the A V cycle of each column.
2. The state update: for k = 0..63, the K~ word of k is held in flops for 64
   cycles while U[k,v] is formed for v = 0..63, one a cycle, and the pass
   reads, updates and writes back each state row.

In steady state the steps take 10,346 and 12,902 cycles in turn, 46,496 a
chunk. Loading of the next sub-chunk overlaps the current step.

The output of a step leaves in the order token t, group of 16 columns g
(0 to 3), head h (0 to 3): one 256-bit beat holds o[t, 16g + j] of head h in
``out_data[16j+15:16j]``. ``out_last`` marks the beat of token 15, group 3,
head 3 of a chunk's fourth step.

Chunk time
~~~~~~~~~~

The throughput figure ``chunk_cycles`` is the larger of two counts taken with
the sink always ready: the latency of a chunk from its first accepted input
beat to its last output beat, with the engine idle before it, and the largest
interval between the last output beats of consecutive chunks while the source
stays valid. Both include the load. It must not exceed 60,000 cycles.

State row bound
~~~~~~~~~~~~~~~

A state bank row holds four columns of one key dimension, so each row has one
decay. Every row that the pass reads is written back within 10 cycles of its
read, and no other read of that row falls in between. This is the reading of
the 10-cycle requirement: updating all 64 values of a key dimension within 10
cycles would need at least seven FP32 multiply-adds, about the lane's whole
cell budget. A lane assertion checks the bound on every row.

The pass has two FP32 multipliers of four stages and two FP32 adders of three
stages, and takes a row's elements two at a time (0 and 1, then 2 and 3). A
row is read four cycles before the update of its first column arrives, and is
written back exactly 10 cycles after its read, so the bound is met with no
cycle to spare. The B0 flush of subnormal results sits in the last stage of
both adders, so it costs about twice the gates estimated for one.

Memories
--------

Each memory is a ``sram_256x128`` wrapper around one ``fakeram_256x128``
(write on the clock edge, read data valid in the next cycle, flopped before
any logic). The read data of a write cycle is not used.

============= ===================================================== ===========================
memory        address                                               word
============= ===================================================== ===========================
Q tile        {half, t[3:0], c[2:0]}                                Q~[t, 8c+j], BF16 j
K tile, K~    {0, half, k[5:0]}                                     K~[s,k], E4M3 token s
K tile, K''   {1, s[3:0], c[2:0]}                                   K''[s, 8c+j], BF16 j
V tile, V     {0, half, v[5:0]}                                     V[s,v], E4M3 token s
V tile, d     {1, 0, 0, half, w[3:0]}                               d[4w+j], FP32 j
state bank b  {k[5:2], v[5:2]} for k mod 4 = b                      S[k, 4(v div 4)+j], FP32 j
log gate j    {head, t[3:0], w[1:0]}, j = 0, 1                      b16[t, 16w+8j+i], 16-bit i
raw key       {head, t[3:0], w[1:0]}                                k[t, 16w+i], byte i
============= ===================================================== ===========================

Element j of a word occupies bits [Wj + W - 1 : Wj] for a W-bit element.
The E8M0 scales of the K~ and V words sit in register files beside the tiles
(K~: one per half and k; V: one per half and pair of value dimensions), and
the raw keys' scales (one per input beat) in flops beside the raw-key buffers.
The gate's log-gate and raw-key buffers are double-buffered by sub-chunk
(A and B).

Partition interfaces
--------------------

Feed
~~~~

The input stage forwards each accepted beat to the gate as two 128-bit words
on a valid/ready feed, elements 0 to 15 first, each with the beat's scale.
The words pass through a feed stage near the gate's west face, a two-entry
buffer whose head entry drives the feed. ``feed_ready`` moves only that
buffer; the input stage at the west edge pushes a word when a registered
room flag, set while an entry would stay free with no word leaving, allows
it. A word that finds the buffer empty reaches the feed in the cycle after
its push, as from the earlier feed register, and one word can be pushed
and taken in every cycle.
The gate steers words by their position in the chunk. The input stage checks
each beat's tag against its position and records a mismatch in the status
register.

Operand bus
~~~~~~~~~~~

Each lane has a point-to-point operand bus from the gate with a valid/ready
handshake. A word is written to the tile that ``op_kind`` selects, at
``op_addr``:

======= ======= ====================================================
op_kind operand tile and scale
======= ======= ====================================================
0       Q~      Q tile
1       K~      K tile, ``op_scale`` to the K scale file
2       K''     K tile
3       V       V tile, ``op_scale`` to the V scale file
4       d       V tile
======= ======= ====================================================

The lane accepts a word only when the tile's port is free of its own reads.
Its two-entry operand queue is in order, so a word for a busy tile holds
back the words behind it. The gate therefore sends, for each head, Q~, V and
K~ with the d words between them, and each lane's K'' words last, two at a
time across the lanes. ``op_scale`` is 0 on Q~, K'' and d words, and the
lane drops words of kinds 5 to 7.

The gate forms two log gates and four rescaled elements a cycle and one
decay value every 17 cycles. Its first ``sub_ready`` after reset comes about
9,000 cycles after the first feed word, and a later sub-chunk needs about
7,000 cycles, well inside the shorter step of 10,346 cycles.

Sequencing
~~~~~~~~~~

The gate may write the Q~, K~, V and d of sub-chunk n into tile half n mod 2
once step n - 2 has completed. It may write K'' of sub-chunk n once the
diagonal and output phases of step n - 1 have completed. It holds credits for
both: two tile-half credits and one K'' credit after reset, one more of each
on every ``half_free`` and ``kfree`` pulse from the sequencer. When all
operands of sub-chunk n, K'' included, have been accepted by all four lanes,
it pulses ``sub_ready``.

The sequencer starts step n when the gate has reported sub-chunk n ready and
every lane has finished step n - 1. It pulses ``step_start`` with
``step_first`` (a starting step), ``step_last`` (the fourth step of a chunk)
and ``step_half`` (n mod 2). Each lane pulses ``step_kfree`` when its
diagonal and output phases end and ``step_done`` when its last state row is
written back. The sequencer forwards ``kfree`` once all four lanes have
pulsed ``step_kfree`` for the step, and ``half_free`` once all four have
pulsed ``step_done``.

``step_first``, ``step_last`` and ``step_half`` are held between pulses,
and a lane takes ``step_start`` only while idle. ``step_kfree`` pulses when
the last output cycle is issued, and ``step_done`` in the cycle after the
last row (dimension 63, columns 60 to 63) is written back.

Each lane sends its output beats on ``res_valid``/``res_ready``, with
``res_last`` on the last beat of a step that had ``step_last``. The output
merge takes one beat from each lane in head order. Each pair of lanes has a
merge register between its two lanes (lanes 0 and 1, lanes 2 and 3), and
both load on every beat taken, the pair that was not selected with zero, so
the beat is the OR of the two. From there the beat enters a five-entry
queue: the output register, which takes the beat straight when nothing is
waiting, and a four-entry buffer behind it, written and read in turn. The
queue's data path stands in the centre column beside the merge registers,
bits 0 to 127 south of the gate and bits 128 to 255 north of it, each half
with its own four clock gates, and only ``out_data`` runs to the east edge.
The queue's pointers and counters stand at the east edge with ``out_ready``.
A copy of ``out_valid`` serves the queue's own logic, so that the flop at
the pin drives only the pin. The merge registers never stall: a lane
is offered ``res_ready`` only while a registered occupancy (the queue's beats
and the beat entering it at the last edge, which misses only the last beat
to leave and so never reads low) leaves room for the beat in the merge
registers and for one more. ``res_ready`` thus stays a register output, and
``out_ready`` reaches only the queue's own logic at the east edge. The
buffer stores every merged beat at its write select, so that its clock gates
are enabled from registers only, and a beat that went straight to the output
register leaves the select and count unchanged. The output register loads
through a multiplexer enable rather than a clock gate, because a gate's
enable would be due a whole subtree ahead of the register. A beat
takes two cycles from a lane pin to ``out_data``, and with the sink always
ready the occupancy reads two and the merge passes one beat a cycle.

Partition ports
~~~~~~~~~~~~~~~

Both partitions have ``clk``, ``rst_n`` (the core reset pin, synchronized
inside), ``scan_en``, ``test_mode``, ``scan_in[3:0]`` and ``scan_out[3:0]``.

``gla_lane``:

=============== ===== ====== =============================================
port            dir   width  function
=============== ===== ====== =============================================
op_valid        in    1      operand word valid
op_ready        out   1      operand word accepted
op_kind         in    3      operand kind (table above)
op_addr         in    8      tile address
op_data         in    128    operand word
op_scale        in    8      E8M0 scale of a K~ or V word
step_start      in    1      one-cycle pulse: start a step
step_first      in    1      with step_start: a starting step
step_last       in    1      with step_start: the fourth step of a chunk
step_half       in    1      with step_start: tile half of the step
step_kfree      out   1      one-cycle pulse: diagonal and output phases done
step_done       out   1      one-cycle pulse: last state row written back
res_valid       out   1      output beat valid
res_ready       in    1      output beat taken
res_data        out   256    16 BF16 outputs of one token and column group
res_last        out   1      last beat of a step with step_last
=============== ===== ====== =============================================

``gla_gate``:

=============== ===== ====== =============================================
port            dir   width  function
=============== ===== ====== =============================================
feed_valid      in    1      input word valid
feed_ready      out   1      input word accepted
feed_data       in    128    16 E4M3 elements, element i in bits 8i+7:8i
feed_scale      in    8      E8M0 scale of the word's beat
laneN_op_*      out          operand bus of lane N (N = 0 to 3), as above,
                             with ``laneN_op_ready`` an input
half_free       in    1      one-cycle pulse: a tile half is free
kfree           in    1      one-cycle pulse: the K'' region is free
sub_ready       out   1      one-cycle pulse: a sub-chunk is delivered
=============== ===== ====== =============================================

Clocks, resets and modes
------------------------

========= ========= ================================== =========
clock     port      func                               shift
========= ========= ================================== =========
clk       clk       1.111 ns (900 MHz)                 10 ns
reg_clk   reg_clk   8 ns (125 MHz), asynchronous       10 ns
========= ========= ================================== =========

``rst_n`` resets the core (``clk``) and ``reg_rst_n`` the register port
(``reg_clk``). Both are active low and asynchronous at the pins. Each
partition and each top domain synchronizes its reset through a two-stage
synchronizer, asserted asynchronously and released synchronously, bypassed
under ``test_mode`` and kept off the scan chains. Every other flip-flop has a
synchronous reset or none, because no ASAP7 scan flop has an asynchronous
one.

Handshake outputs at the pins (``in_ready``, ``out_valid``, ``reg_ack``)
come straight from flip-flops and change only on their clock's edge. The
assertion of a reset is synchronized into each port's clock; the port is
closed by a flop first and the logic behind it is reset some cycles later,
so no port accepts a transfer while that logic is in reset. Interface
outputs between partitions are held inactive while their own partition is in
reset.

Reset lengths and the outcome of a register access that meets a reset are
given in the interface document.

Every level has full scan: ``scan_en``, ``test_mode``, ``scan_in`` and
``scan_out`` are declared in the RTL (outputs tied low) and stitched after
placement. Each partition has four chains. At the top, chains 0 to 3 run
from their scan input pins through the same chain of lane 0, lane 2, the
gate, lane 3 and lane 1 (down the west lanes, through the gate's north face
and up the east lanes, so that no link between partitions crosses the gate,
over which the top has no east-west routing layer), as the RTL wires them,
then through the top's own ``clk`` flops, and end at the top's ``clk`` flop
nearest the chain's scan output pin, so that the last partition's scan
output does not drive the pin across the die. The partitions come first so
that each partition's scan inputs are driven as in the RTL;
chain 4 holds the ``reg_clk`` flops, since a chain stays in one clock domain. Clock
gates sit behind the wrapper ``clock_gate`` (the kit's ICG, test enable on
``scan_en``). In
``shift`` mode ``scan_en`` and ``test_mode`` are 1.

Known limits
------------

- K'' saturates at the largest finite BF16 when abs(k) exceeds about 2^35 and
  the sub-chunk decays by nearly 2^-92.
- A log gate below 2^-21 (a gate logit above about 12) rounds to no decay.
- The block exponent of the accumulator truncates products more than 2^24
  below the largest product of their cycle.
- The K~ block scale follows the usual MX rule (the exponent of the block
  maximum less 8), so a block maximum between 448 and 512 times the scale
  saturates at 448, up to 12.5% low. We keep the rule because the
  projection engine's MXFP8 data uses it too.
