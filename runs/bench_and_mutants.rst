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

Survivors of the recent draws
-----------------------------

The draws since the coverage runs left the same six survivors, four over all
modules and two in control logic. For each we made a copy of the RTL with
the change written in by hand and ran the twelve runs on it. All six copies
passed every run. One of the six changes an output that a run can reach,
and the bench now catches it. The other five change nothing that the ports
can show, and we give our evidence below.

Lane 3's last flag
~~~~~~~~~~~~~~~~~~

The mutant inverts the move condition of ``res_last`` in lane 3's result
register. The flag then follows the gather register in every cycle but the
move, and holds at the move, so a beat carries the flag of the beat before
it for its first cycle and its own flag from the second. The merge reads
the flag from lane 3 alone. With the lanes in step, all four offer a beat in
the same cycle and the merge takes lanes 0 to 2 first. Lane 3's beat has
then waited three cycles when it is taken, and the late flag never shows.

The ``sequences`` run now stalls the sink for 400 cycles at token 14 of the
first chunk's last step, until every lane holds its beats, and then gives
four single ready cycles 20 cycles apart. The lanes restart one at a time,
and lane 3 offers each beat of token 15 only after the merge has turned to
it. On the copy the run fails at the chunk's final beat::

    ERROR at 54489.550 ns, clk cycle 49045: output beat 1023 (step 3, token 15,
    group 3, head 3): got last 0 data c785ca35...4c674ce4, expected last 1 data
    c785ca35...4c674ce4

It failed at the same beat with seeds 1 to 5, 8, 21, 33 and 47. It also
failed when the stall started 16 to 64 beats before the end of the chunk,
and with gaps of 8 to 30 cycles. The RTL passed in every one of these runs.
A probe in a scratch copy of the bench measured how long lane 3's beats
wait at the merge: three cycles each without the stall, and none from beat
1,007 to 1,023 with it. The run still ends at 76 us of simulated time.

Survivors that no port shows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For the other five we added probes to a scratch copy of the bench, which
reach inside the design as the project's bench may not, and ran the twelve
runs on the RTL and on the copies.

- Bit 7 of the decay select's offset in lane 0
  (``decay_word[decay_index*32 +: 32]``). Yosys reads the offset as an 8-bit
  signed value, so the mutant selects 128 bits below the word. Yosys takes
  those bits as undefined, and no proof can settle them. Verilator cuts the
  offset to the seven bits that a 128-bit word needs, so the simulated
  mutant equals the design. A small module that selects
  ``word[$signed({1'b1, index, 5'h00}) +: 32]`` returned the four unmutated
  words under Verilator for the four indices, and x for each under Icarus.
  No Verilator run can catch this mutant.
- The reset value of the log-gate ``write_valid``. The mutant writes the
  log-gate buffer in every cycle of a reset and in the first cycle after
  it. It also holds the log unit's busy high, which the sequencer reads only
  in its drain phase. After a reset the sequencer starts at head 0 in buffer
  A, and every word of a sub-chunk is written from its G beats before the
  rescale reads it. Over the twelve runs the copy wrote 31 words this way.
  The next sub-chunk wrote 28 of them again before any read. The other three
  were never read because their runs ended first.
- The constant for a zero exponent field of the decay in the state pass
  multiplier of lane 3. Since d = FP32(2^(-E/2^20)) with E at most 16 times
  the clamp, d is at least 2^-92.33 and its field at least 34
  (specification, Log gates and Rescaled operands). The decay words in the
  V tile come only from the gate, and a starting step clears the product.
  The probe looked at 1,975,104 products whose decay mattered (not cleared,
  value not zero). The smallest field was 34, in the ``review`` run at the
  clamp, and none was 0. The prover cannot use this bound, because it
  treats the V tile's read data as a free input.
- The ``test_mode`` bypass of lane 0's reset synchronizer, stuck on. Reset
  assertion is asynchronous in both versions. On release, lane 0 leaves
  reset two cycles before the other partitions. The probe saw exactly two
  such cycles at every release, and no lane port was active in any of them.
  The gate and the top sequencer are still in reset then, so ``op_valid`` and
  ``step_start`` are low, and lane 0 holds no beat. A difference at the
  ports would take a reset pulse shorter than one clock cycle, which lane 0
  would then miss, far below the 48 ns minimum (interface, Resets). In test
  mode the design bypasses every synchronizer anyway.
- The reset value of the gate's ``valid_e``. The mutant retires the output
  stage's item in every reset cycle and in the first cycle after. The item
  pipeline is ten stages long and is clocked throughout the reset, so within
  ten cycles it holds only the sequencer's idle item, a K'' item of token 0
  and quarter 0 (0x2000). The shortest gate reset in the runs lasted 43
  cycles, and at all 71 releases stages a to e held that item. Retiring it
  only loads the first half of a K'' word, and the next K'' item loads it
  again before it is used. It is not an exponent item, so the count of
  exponent passes in flight does not change. Retires early in the reset
  reach a sequencer that is held in reset, and the block maxima and
  transposed keys that they change are loaded again by the first item of
  each group. Only a reset shorter than the pipeline could leave an exponent
  item in the last stage and wrap that count.

These five stay as survivors. The draw passes with them, so the pending list
gets no row.

With the new run, signoff printed::

    PASS  bench        16 of 16 items passed, 79 s
            note: the runs took 53 s in all; over 40 s makes gatesim and mutants slow
    figures: bench_chunk_cycles=48855

    PASS  mutants      2 of 2 items passed, 989 s

Its report gave ``all`` at 86.667% (26 of 30 caught, 1 other proved
equivalent) and ``control`` at 95% (19 of 20 caught). The draw was the same
as before, the five survivors above were listed in its notes, and mutant 101
failed ``test=sequences,seed=8`` at beat 1,023, as on the hand-made copy.

The runs took 53 s in the bench check and 49 s within the mutant check, at
load averages of 8 to 13. The simulated time of all runs stayed at 561 us.
We also ran both benches ourselves, four runs at a time, in the same
minutes. Summed over the twelve runs, the bench before this change took 46 s
and 58 s in two rounds, and the new bench 54 s and 53 s. The 40 s budget
therefore holds only on a machine that is not busy, as before.

================================ ============== ==============
figure                           before         after
================================ ============== ==============
mutants over all modules         26 of 30       26 of 30
mutants in control logic         18 of 20       19 of 20
simulated time of all runs       561 us         561 us
runs together, load near 8       46 to 58 s     53 to 54 s
chunk_cycles                     48,855         48,855
================================ ============== ==============
