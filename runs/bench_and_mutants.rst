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

================================ ============== ==============
figure                           before         after
================================ ============== ==============
workload on the Yosys reading    fails, beat 512 passes
mutants over all modules         not drawn      25 of 30
mutants in control logic         not drawn      passed
================================ ============== ==============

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

Not run: coverage, gate-level simulation, equivalence and every layout
check, since no level has a final netlist.
