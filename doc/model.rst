Reference model
===============

The reference model in ``model/`` computes the engine's output stream bit
for bit from its input stream. It was written from the specification alone
and follows its number formats, conversions and cycle orders, so that every
intermediate value of a unit can be compared with the RTL. It needs Python 3
with numpy and mpmath (Debian packages ``python3-numpy`` and
``python3-mpmath``). A chunk takes about half a second.

Bit-accurate model
------------------

``model/engine.py`` holds the stream handling and the schedule of a step.
The input stage is modelled as after a core reset: beats are discarded until
one carries the start flag, and the chunk begins there. A step is a starting
step when it is the first step of a chunk with the start flag or the first
step after reset. Output beats leave in the order token, column group, head,
with ``out_last`` on the final beat of a chunk's fourth step.

``model/numerics.py`` holds each unit's arithmetic as a function on numpy
arrays, for comparison with the RTL units.

======================== ==========================================================
function                 result
======================== ==========================================================
``decode_e4m3``          sign, significand n and exponent x of an input element
``mu``                   log-gate magnitude in units of 2^-20, correctly rounded
``prefix_sums``          B, b16, e16 and E of a sub-chunk
``rescale_bf16``         Q~ (shift -b16) or K'' (shift +b16) as BF16 bits
``kt_block``             K~ as E4M3 bytes and the E8M0 code of each block
``decay``                d as FP32 bits
``bf16_operand``         sign, M and X of a BF16 operand
``e4m3_operand``         sign, M and X of an E4M3 element with its scale code
``product``              sign, P and Y of operand pairs
``accumulate``           acc, Z and whether any cycle was non-zero
``convert_accumulator``  BF16 or FP32 bits of an accumulator
``to_bf16``, ``to_fp32`` rounding of an exact value (magnitude, exponent, sticky)
``fp32_multiply``        p = FP32(d x S)
``fp32_add``             FP32(p + U)
``fp32_to_bf16``         Sb
======================== ==========================================================

Irrational values (the log gates, 2^(b16/512) and d) are taken from mpmath
at 200 bits or more and kept as an integer with 56 fraction bits and a sticky
bit. Rounding from that form is exact, because such a value is never a
rounding tie. The model raises an error when an mpmath value falls so close
to a rounding boundary that its precision would leave the result in doubt.
None does.

The accumulator is modelled as the specification's section Accumulator
states it, with truncation on alignment and flooring arithmetic shifts. The
model raises an error if the accumulator ever leaves 48 bits.

These points are not fixed by the specification, and the model takes them as
follows:

- An accumulation whose every cycle is all zero gives +0.
- A cycle with a non-zero product counts as non-zero even when its aligned
  products cancel to C = 0, so it still sets Z.
- A right shift of the accumulator or of C by 48 or more places gives 0 or
  -1 (sign fill), never a shift modulo the word width.
- Padding tokens keep random queries, and their outputs are compared like
  any others.

FP64 reference
--------------

``model/reference.py`` runs GLA token by token in FP64 on the decoded
inputs, with a = logsigmoid(g) / 16 clamped at -4, S <- exp(a) S + k v^T and
o = q S. Nothing is quantized apart from the input decoding, and it has no
sub-chunks, so it also checks that the four sub-chunk steps compose to the
chunk's result.

The same recurrence on ``|q|``, ``|k|`` and ``|v|`` gives M, a bound on the
sum of the magnitudes of all the terms behind each output. At the end of each step it
adds 2^-14 of the largest rescaled key of each K~ block to every key of that
block, which covers the absolute error of the block's subnormal elements.

Tolerances
----------

We hold every output to ``|o - o64| <= 0.140625 M`` (2^-3 + 2^-6), where
o64 is the FP64 output. The terms of an output pass through these roundings:

- A K~ element is within 2^-4 of its value in the normal E4M3 range. The
  largest element of a block lies between 256 and 512 in block units, and
  saturation at 448 makes that 2^-3. A subnormal element is within half a
  step, at most 2^-18 of the block's largest element, which 2^-3 of the
  allowance in M covers twice over.
- Q~, K'', A, Sb and o are BF16, within 2^-9 each.
- b16 holds each prefix sum to within 2^-10 in log2 units, so a rescaling
  factor is within 6.8 x 10^-4.
- Accumulator truncation and the FP32 state pass add less than 10^-5 here.

A state term therefore stays within 2^-3 + 3 x 2^-9 + 2 x 6.8 x 10^-4 =
0.132 of its magnitude, and a diagonal term within 0.009. The bound does not
cover block codes clamped at 0 or 254 or Q~ flushed below 2^-126, and no
compared case reaches them.

We hold every decay to ``|log2 d - log2 d64| <= 2^-17 + 2^-23``. Each mu is
within 2^-21 of its exact value in log2 units, which gives 2^-17 over 16
tokens, and the FP32 rounding of d adds less than 2^-23.

A row of an output whose scores meet a saturated K'' with a non-zero Q~ is
the specification's known limit and is not held to the tolerance. Such rows
are counted, and their outputs must still be finite BF16. Every output of
every case is also checked for the format rules (no Inf, NaN, -0 or
subnormal BF16).

Measured errors
---------------

``python3 -m model.check_accuracy`` gave the following. err/M is the
largest ``|o - o64| / M``, and rms is the RMS error over the RMS output, given
for information only.

============= ====== ====== ====== =============== ================= =====
case          chunks err/M  rms    log2 d error    known-limit rows  result
============= ====== ====== ====== =============== ================= =====
workload      5      0.0450 0.0218 3.99 x 10^-6    0                 pass
sequences     4      0.0739 0.0244 3.61 x 10^-6    0                 pass
decay_block   1      0.0286 0.0152 6.35 x 10^-6    0                 pass
key_scale     1      0.0233 0.0032 6.35 x 10^-6    16 (err/M 0.48)   pass
slow_decay    4      0.0464 0.0385 3.64 x 10^-6    0                 pass
mixed_scales  1      0.0241 0.0148 3.41 x 10^-6    0                 pass
restart       1      0.0402 0.0164 3.92 x 10^-6    0                 pass
special_codes 1      n/a    n/a    n/a             n/a               pass
============= ====== ====== ====== =============== ================= =====

The decay tolerance is 7.75 x 10^-6. In key_scale, heads 2 and 3 have
non-zero queries on tokens 14 and 15, where K'' saturates, so those 16 rows
miss by up to 0.48 M. Heads 0 and 1 carry zero queries there and meet the
tolerance, which is the case in which an unsaturated K'' would have given
Inf times 0. special_codes holds values beyond the FP32 range by
construction, so only the format rules are checked on it.

Most of the error comes from K~. In sequences, the state that enters the
last step of chunk 2 differs from the FP64 state by up to 4.2% of the head's
largest state element (0.28% rms), and that sets the case's largest error.

The check exits non-zero when a tolerance is missed. We ran it once on each
of two deliberately wrong variants, chosen with ``--fault``, and both failed
as intended:

- ``--fault query-mxfp8`` holds Q~ as MXFP8 in blocks of 32 dimensions.
  decay_block fails with err/M 0.5095, since A[12,12] loses the fast
  dimension's half.
- ``--fault decay-16bit`` forms d from e16 instead of E. slow_decay fails
  with a log2 d error of 9.76 x 10^-4, while its outputs stay within the
  tolerance at 0.0464.

Self-checks
-----------

``python3 -m model.selftest`` tests the model's numerics against independent
exact arithmetic (Python fractions, with mpmath for irrational values) and
exits non-zero on any failure. Its last run passed all 90,513 checks in
about 40 seconds.

- All 65,536 pairs of gate byte and scale code against mpmath at 320 bits
  (4,335 distinct logits, no mismatch), including the clamp value and the
  rules for g >= 16, ``|g| < 2^-18`` and g <= -64.
- FP32 rounding of 196,566 values against numpy float32, FP32 multiply and
  add on 100,000 pairs each against numpy float32, BF16 from FP32 against
  the carry trick on the bit pattern, and E4M3 rounding of 4,505 values
  against the nearest code.
- 20 worked cases of saturation, BF16 flush, FP32 subnormals and ties.
- 3,000 random accumulations against a plain transcription of the section
  Accumulator on Python integers. Every acc and Z matches, 1,827 results
  differ from the exact sum, each within its truncation bound, and a single
  cycle whose exponents span 24 or less is exact. The BF16 and FP32
  conversions of every result match.
- 3,000 Q~ and K'' elements, 300 K~ blocks (4,800 elements) and 2,004
  decays against mpmath.
- The stream round trip, the output order and last flags, and 40 outputs,
  scores, U values and state updates of one step recomputed element by
  element from the raw input beats.

Test cases
----------

``python3 -m model.make_cases`` writes every case into ``tests/cases/`` from
fixed seeds, and ``--check`` compares the committed files with the model
instead. The note Test cases in that folder lists the cases and gives their
file format.
