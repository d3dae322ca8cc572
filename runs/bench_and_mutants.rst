Testbench and mutant checks on the full RTL
===========================================

The first runs of signoff's function checks on the whole design, four lanes
and the gate simulated as RTL.

Bench
-----

``signoff run signoff/gla_top.toml --only lock,design,bench`` passed all ten
runs on commit 9b8bce2::

    PASS  design       14 of 14 items passed, 11 s
    PASS  bench        14 of 14 items passed, 66 s
            note: the runs took 45 s in all; over 40 s makes gatesim and mutants slow
    figures: bench_chunk_cycles=48649

The workload's first chunk took 48,649 cycles from its first accepted beat
to its last output beat, and later chunks ended 46,272 cycles apart. The
runs take 45 to 53 s together depending on the machine's load, over the
40 s that signoff asks for. Most runs check a prefix of their case to stay
near that budget; the testbench's record of which beats each run checks is
in its run list.

Mutants with no mutant on
-------------------------

The first mutant run stopped before drawing a mutant::

    error run: with no mutant on, run test=workload of gla_top_tb does not pass on
    the RTL as Yosys reads it: BENCH FAIL, after: ERROR at 35845.859 ns, clk cycle
    32264: output beat 512 (step 2, token 0, group 0, head 0)

Beat 512 is the first output that depends on a decay vector, since the state
of step 2 is the first to be rescaled. We replaced one partition at a time
by its Yosys reading (signoff's own script: ``read_slang``, ``proc``,
``flatten``, ``opt_expr -mux_undef``, ``wreduce``, ``pmuxtree``,
``bwmuxmap``): the lane read this way passed the workload, the gate failed,
and within the gate only ``gate_decay`` did. A unit comparison of the two
readings of ``gate_decay`` over 400,000 random cycles gave 399,969
mismatching cycles, all in ``word_data``. The store
``word_data[slot * 32 +: 32] <= result`` came out as a write of the low word
only. We replaced it with an explicit decode of ``slot``; the comparison
then gave 0 mismatches and the workload passed (commit 090787a).

Mutants
-------

With that fixed, the check ran (1,042 s on six cores)::

    FAIL  mutants      1 of 2 items passed, 1042 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

The control draw passed. The five survivors over all modules are listed in
signoff/pending. Two of them (a stuck bit in the lane's result gather
register and a wrong constant in the decay select) change outputs that the
workload compares, and still survived; we have not found why, and they stay
listed until a test catches them.

================================ =============== ==============
figure                           before          after
================================ =============== ==============
workload on the Yosys reading    fails, beat 512 passes
mutants over all modules         not drawn       25 of 30
mutants in control logic         not drawn       passed
================================ =============== ==============

Workload outputs below 1
------------------------

After the gate was pipelined (commit a9eb1af onwards) the draw moved and
gave 24 of 30. One survivor held bit 13 of one lane's result gather register
at 0. A hand-made copy of that mutant passed the workload: with scale codes
120 to 134 every workload output exceeded 1 in magnitude, so that bit (bit 6
of the BF16 exponent) never rose. The workload's codes now span 104 to 134,
which sets it in 3.2% of the output values, and the copy fails at beat 0.
The accuracy check still passes. The next mutant run gave 25 of 30 (660 s on
twelve cores), with the control draw passing.

================================ ============== ==============
figure                           before         after
================================ ============== ==============
workload outputs with bit 13 set 0              2,623 of 81,920
mutants over all modules         24 of 30       25 of 30
chunk_cycles                     48,852         48,852
================================ ============== ==============

Directed cases after the lane pipelining
----------------------------------------

On commit 8c4f535 the draw moved again and still gave 25 of 30, with the
runs over their time budget::

    PASS  bench        14 of 14 items passed, 68 s
            note: the runs took 53 s in all; over 40 s makes gatesim and mutants slow
    OPEN  mutants      1 of 2 items passed, 1147 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

We read each survivor's change in mutants.csv and replayed it on signoff's
mutated model with the bench's own runs:

- A carry-save term of the gate's rescale product (unit 1, keys of
  dimensions 1, 5, 9 and so on) moves the 23-bit product by 4 units. Over
  every significand and fraction step, this crosses a rounding midpoint only
  for significand 2 at step 425, where x/q is 4.49999, a subnormal K~
  element. Random data almost never lands there, and a one-unit change of
  one element rarely shows through the sums that follow.
- An inverted bit of the state pass's rounding increment (``ones[86]`` of
  the prefix tree, lane 2, odd elements) shows only when a long run of low
  significand bits is all ones as the rounding carries in. Only the fifth
  workload chunk reached it, so the workload could not be shortened without
  losing it.
- Bit 7 of the decay select's shift amount moves the select past the 128-bit
  word, which Yosys reads as undefined. Verilator cuts the index to the
  seven bits that the word needs, so the simulated mutant equals the design
  and no run can catch it. This is the survivor whose cause was open.
- The multiplier's constant for a zero exponent field of the decay is never
  used, since d is at least 2^-92.3 by the specification.
- The log-gate write_valid reset value writes the log-gate buffer during a
  reset. By our reading of the gate, every word is written again by the
  next sub-chunk before it is read, so we expect no output to change.
- Lane 0's reset synchronizer bypass releases lane 0 from reset two cycles
  early. The
  lane is idle until the sequencer starts it, and a reset shorter than the
  48 ns minimum is outside the specification, so no port sees it.

The new case ``rounding`` and its run take the first two. In heads 0 and 1,
step 0 holds subnormal K~ elements at the closest rounding midpoints of the
rescale, one token reaches each value dimension, and each token of step 1
reads a single state row through a one-hot query, so every output shows one
K~ element. In heads 2 and 3, step 0 leaves every state value at
(2^24 - 1) x 2^-15 and step 1 adds 2^-16 with no decay, so the rounding
carries through the whole significand into the exponent. The run checks
steps 0 and 1 and token 0 of step 2. On the mutated model the gate's carry
fails at beat 288 and the increment at beat 514.

To pay for it we shortened two runs. The workload's chunk intervals are
equal from the second chunk on (46,496 cycles each), so the run now feeds
three of the five chunks. The sequences case now holds two sequences of one
chunk each, the first ending in padding, instead of four chunks, and the run
checks the first chunk and 64 beats of the second before its reset. The
run that signoff then gave::

    PASS  design       14 of 14 items passed, 8 s
    PASS  bench        15 of 15 items passed, 65 s
    FAIL  mutants      2 of 3 items passed, 868 s
            fail pending/*: nothing fails under the pending row gla_top:mutants: remove the row
    figures: bench_chunk_cycles=48854

with ``all`` at 26 of 30 (86.7%), ``control`` at 18 of 20 (90%) and
``rtl_simulation_s`` at 37.3. The row was removed.

================================ ============== ==============
figure                           before         after
================================ ============== ==============
bench runs                       10             11
runs together                    53 s           37.3 s
mutants over all modules         25 of 30       26 of 30
mutants in control logic         18 of 20       18 of 20
chunk_cycles                     48,854         48,854
================================ ============== ==============

The four survivors left are the four that no run can reach. The control
draw's two survivors (the gate's valid_e reset value and the condition of
lane 3's res_last register) have not been looked at.

The lane assertion that no operand write reaches a tile half or the K''
region that a running step still reads (design review row 23) first went
into the testbench as a bind, which the design check refused
(``bench/inside``: the bench may not reach inside the design). It now sits
in the lane RTL as ``lane_operand_check``, beside the state row check, and
like that check it leaves no cell in the netlist. In scratch copies it
fired on a third tile-half credit ("Q~ word at 00 taken for tile half 0
while its step runs", 16,863 ns) and on a second K'' credit (16,291 ns).
In the four-state simulation (``make xcheck``) it prints each of its
messages once per lane at 556 ns, with every value unknown, before the
lane's own reset is known. The four-state check itself passes, and the
messages stop once the reset has reached the lane.

Not run: coverage, gate-level simulation, equivalence and every layout
check, since no level has a final netlist.

Coverage
--------

The first coverage run, on commit c4f60dc with its eleven runs, passed
with room to spare::

    signoff run signoff/gla_top.toml --only design,bench,coverage -j 4
    PASS  coverage     3 of 3 items passed, 80 s
            lines: 99.564 % (at least 90), 2511 of 2522 covered
            branches: 99.394 % (at least 90), 1804 of 1815 covered

We went through the eleven points in ``uncovered.txt`` and sorted them by
whether an input that the specification allows can reach them.

Six points are reachable, and the new case ``extremes`` with its run
``test=extremes`` now reaches all of them:

- The BF16 conversion of the state rounds a subnormal FP32 value up to
  2^-126. Head 0 forms U = 2^-126 - 2^-135 from two products, and step 1
  reads it with a query of 2^100.
- The same conversion saturates a state of the largest FP32, and the state
  adder overflows. Head 1 saturates U at scale code 250 in step 0, adds a
  second saturated U with no decay in step 1, and reads the rows in steps 1
  and 2 with one-hot queries of 2^-10.
- The FP32 rounding of U carries into the exponent. Seven products with 28
  ones in their sum take the pattern of the ``rounding`` case one product
  further.
- The FP32 rounding of U clamps its shift. Head 2 has a single product of
  2^-118 and 2^-136, whose block exponent of -251 asks for a shift of 163
  bits, and the result must be +0.
- The reset synchronizer bypass under ``test_mode``. The run drives
  ``test_mode`` high in mid-traffic, applies minimum resets of both domains,
  and then runs the case in test mode with register accesses.

Four points cannot be reached, and each has a ``[[coverage.exclude]]``
entry with its reason: the default arms of the two sequencers' phase cases,
the default of the log-gate table (its offset never exceeds 25), and the
overflow arm of the decay multiplier (the decay is at most 1).

One point is still not reached. ``gate_sequencer`` line 157 is a head that
waits in its start phase, which happens only when the decay of the head just
fed is still taking log-gate pairs, two sub-chunks are pending, or feed
reads are in flight. We printed the margin in a scratch copy of the RTL. The
decay finishes at least 18 cycles before the head ends at full input rate,
and 35 to 175 cycles before in the workload's later sub-chunks. No seed of
the ``backpressure`` run from 100 to 179 closed the gap, though that run
stops after 128 output beats, before the lanes hold anything back. We could
not show that the wait is impossible, because a lane that holds back its
decay words while the gate keeps writing raw keys might close the gap, so
the point is not excluded.

To see what the new run checks, we ran it on hand-made copies of the RTL
with one change each:

============================================= ======================================
change                                        result
============================================= ======================================
subnormal state always converted to +0        fails at beat 256 (step 1, head 0)
FP32 rounding shift not clamped               fails at beat 258 (step 1, head 2)
state adder never saturates                   passes
rounding carry leaves the mantissa unchanged  passes
============================================= ======================================

Two of the reached points are therefore not checked. Without saturation
the sum has an exponent field of 255, and every reader of the state treats that
field as an overflow as well (the BF16 conversion and, with a decay of 1,
the multiplier), so the outputs do not change. A decay below 1 in a later
step would show it, at the cost of one more step in the run. The mantissa
select after a rounding carry is redundant, because the carried value
already has a zero mantissa, so no test can tell it apart. Nothing
observable checks the ``test_mode`` bypass either, since the specification
gives no reset timing in test mode. The run shows only that the engine
resets and computes correctly with ``test_mode`` high. The mutant check
again left lane 0's bypass as a survivor.

The final runs, with twelve runs in the bench::

    PASS  bench        16 of 16 items passed, 102 s
            note: the runs took 49 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     7 of 7 items passed, 111 s
            lines: 100 % (at least 90), 2508 of 2508 covered
            branches: 99.945 % (at least 90), 1808 of 1809 covered; not
            rtl/gate/gate_sequencer.v:157 (else)
    PASS  mutants      2 of 2 items passed, 900 s
            all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
            control: 90 % (at least 70), 18 of 20 caught

================================ ============== ==============
figure                           before         after
================================ ============== ==============
bench runs                       11             12
simulated time of all runs       519 us         560 us
runs together                    33.5 s         34.4 s
lines covered                    99.56 %        100 %
branches covered                 99.39 %        99.94 %
points excluded                  0              6 of 1,982
mutants over all modules         26 of 30       26 of 30
mutants in control logic         18 of 20       18 of 20
chunk_cycles                     48,854         48,854
================================ ============== ==============

The time of the runs follows the machine's load. The same twelve runs took
34.4 s and 34.5 s at a load average near 5, and 49.1 s near 10 while two
placement jobs ran beside them, so they stay under 40 s only on a machine
that is not busy. The
new run adds 41 us of the 560 us simulated. The mutant survivors are the
same six as before.
