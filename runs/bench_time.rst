Bench run time
==============

The twelve bench runs must take under 40 s together. The bench check of
the top's full sign-off run (runs, gla_top_base) read 48 s, and a bench-only
run on a lightly loaded host read 52 s::

    PASS  bench        16 of 16 items passed, 100 s
            note: the runs took 52 s in all; over 40 s makes gatesim and mutants slow

Where the time goes
-------------------

A profile of the workload run puts more than 95% of its time in the
design's own model; the testbench's per-cycle blocks take under 1% and the
case files about 0.7 s over all twelve runs. The cost is the number of
simulated cycles, which the engine's latency sets: the first output beat
comes about 10,100 cycles after a reset, a step takes about 10,400 and a
chunk 48,855. Random waits before resets are about 3% of the cycles.

Changes
-------

- ``workload`` runs two chunks instead of three. The figure is the larger
  of the first chunk's latency and the interval between chunks, and over
  three chunks both intervals were 46,496 cycles, so the third chunk changed
  nothing. Simulated time went from 158.0 to 106.4 us, and the figure stays
  48,855.
- ``sequences`` takes its core reset while the first chunk is still loading
  and then runs the sequences case from its start, with the lanes out of
  step and the first 64 beats of the second sequence. The restart case that
  followed the reset is no longer loaded. A core reset while output beats
  flow is still made by ``core_reset``. 75.7 to 65.1 us.
- ``reset_min`` makes its eight register-port reset pulses while it waits
  for output beats after the first minimum core reset. 32.9 to 32.3 us.

Results
-------

The bench check's own figure (the sum of the runs' seconds) on the same idle
host, the old testbench first:

============== =========== =========== ==================
run            before (s)  after (s)   simulated (us)
============== =========== =========== ==================
workload       13.41       8.44        158.0 to 106.4
review         9.77        10.95       109.5
sequences      6.46        5.43        75.7 to 65.1
extremes       3.46        3.20        41.1
rounding       2.45        3.13        36.4
reset_min      2.35        2.56        32.9 to 32.3
others (6)     8.57        9.24        106.7
total          46          43          560.4 to 497.5
============== =========== =========== ==================

Unchanged runs move by up to about 0.6 s between identical runs. Under a
moderate load the totals were 48 and 52 s before and 46 s after.
``signoff run signoff/gla_top.toml --only lock,design,bench,coverage``
passed with 100% of lines (2,551) and 99.9% of branches (1,822 of 1,823,
``gate_sequencer.v`` line 157 as before), and ``--only mutants -j 6``
passed with 27 of 30 caught and 19 of 20 in control, the same survivors as
before (runs, bench_and_mutants).

What is left
------------

The bench still misses 40 s (row bench-time). Shortening it further would
cut what a run checks: the random waits before resets (about 6 us), head
1's saturated sum in ``extremes`` (about 8 us), steps 2 and 3 of the
special codes in ``review`` (about 24 us), or 16 instead of 64 output beats
in six runs (about 6 us). Even together they reach only about 40 s, so
none was made. The same 560 us of simulation took 34.4 s in an earlier run
on a faster host, so the figure depends on the host's speed.

The review of the runs also found that ``backpressure`` stops at 128
output beats, before the first tile half comes back, so the credit return
of design review row 23 is exercised only by ``workload`` at full rate. It
is listed in that row.
