Design review
=============

The architecture plan of Hickory-GLA was reviewed before design work by
working concrete cases through it. Rows 1 to 14 are the findings of that
review and rows 15 to 18 those of a second review of the plan. Rows 19 to 23
are decisions of the specification, each listed with the case in the plan
that it answers. Rows 24 and 25 come from the first clock trees and timing
of the lane, which changed the state pass and an interface detail, rows 26
and 27 from the top's placement and clock tree, which changed the output
merge and its queue, and rows 28 and 29 from the top's clock tree and
global route, which moved the queue and added the feed stage. The fix is given as the specification now states it, and
where this differs from the fix first agreed, the row says so.

Severity is high where results or the chunk-time target fail in normal
operation, medium where a corner case or a protocol rule fails, and low
where only cost or clarity suffers. The last column says what each test gave
on the design of the same commit. Bench runs are named as in the
testbench, and ``model.check_accuracy`` is the reference model's accuracy
check (``python3 -m model.check_accuracy``).

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Q~ held as MXFP8 shares one scale across 32 dimensions. With one
       dimension at a = 0 and another at a = -1 a token, the fast one's Q~
       at t = 12 is 2^-18.8 of the block maximum and rounds to zero or to
       about twice its value. At the clamp (a = -4) the term is wrong from
       t = 2 and zero from t = 3, and on the diagonal K'' scales the same
       elements up by as much as 2^92.
     - high
     - Q~ is BF16 for both the output and the diagonal, and the Q tile holds
       two halves of 128 words (specification, Rescaled operands and
       Memories).
     - Run ``review`` with both dimensions in one block and at the clamp,
       against the model. ``model.check_accuracy`` against GLA in FP64.
       Passed in both.
   * - 2
     - K'' reaches 2^92.3 times abs(k) and overflows BF16 once abs(k)
       exceeds 2^35.7, for example element 448 with scale code 160 in a
       sub-chunk at the clamp. Inf times a zero query then gives NaN in A.
     - medium
     - K'' saturates at the largest finite BF16, and the case is a known
       limit (specification, Internal formats and Known limits).
     - Run ``review`` with K at scale code 160 and the clamp, against the
       model. Passed.
   * - 3
     - Requirement 5 allows 10 cycles a state row. With S stored as 16 key
       dimensions a column, the rows of one key dimension stay open for
       about 1,000 cycles, and no word has a single decay.
     - high
     - A bank row holds four columns of one key dimension. The pass writes
       back each row it reads within 10 cycles, with no other read of the
       row in between. Holding all 64 values of a key dimension to 10
       cycles would take seven FP32 multiply-adds, so the bound applies to
       the stored row (specification, State row bound).
     - Lane assertion on every state row, active in every run. Passed in all twelve runs.
   * - 4
     - K'' of the next sub-chunk has no room while the state update reads
       K~ every cycle, so it loads only after the update and adds about
       1,000 cycles to each step. The plan's 28% margin was also counted
       from an undefined start.
     - medium
     - The K~ word of k is held in flops for 64 cycles, so the K tile is
       free during the update and the gate sends K'' then (specification,
       Schedule and Sequencing). The chunk time is the larger of the
       isolated chunk's latency and the steady interval between chunks,
       both including the load.
     - Run ``workload`` over two chunks, which give the latency and one
       interval, with ``FIGURE chunk_cycles`` held to 60,000. Over three
       chunks both intervals were 46,496 cycles, so a third chunk changes
       nothing. Passed, 48,855 cycles.
   * - 5
     - A 12-wide array needs two beats for each 16-element reduction, so a
       step takes 17,500 to 19,500 cycles against the 13,739 that inverse
       scaling allows. Beyond 16, one SRAM word and four state banks cannot
       feed the array.
     - medium
     - DOT_WIDTH is 16, set by the memory organization. A trial synthesis
       that misses the planned size corrects the size, not the function.
     - Trial synthesis cell count of each level in ``runs/``. Recorded: 54,131 cells in the lane and 44,559 in the gate from the flow's synthesis, both over the plan (runs, Synthesis).
   * - 6
     - rst_n falls just after an edge with in_valid high. The synchronized
       reset reaches the in_ready flop three edges later, and the beats
       taken meanwhile are lost without a rule. out_valid and reg_ack
       behave alike.
     - medium
     - Beats transferred at the first three edges belong to the discarded
       chunk, and no handshake completes from the fourth edge (interface,
       Core reset alone). The plan gated the three outputs with the
       asynchronous reset instead, which row 18 replaces.
     - Runs ``core_reset``, ``reg_reset`` and ``reset_min`` at each cycle
       offset, with the source always valid and the sink always ready. No
       handshake completes from the fourth edge after the reset falls
       until it ends. Passed.
   * - 7
     - A register write completes in clk and rst_n falls just after. In
       about 41% of reg_clk phases reg_ack rises while the core is in
       reset, and otherwise the write is performed again after the reset.
     - medium
     - The core reset is synchronized into reg_clk. reg_ack does not rise
       during a core reset, and an access not yet acknowledged is performed
       once after it. An acknowledged access keeps reg_ack high until
       reg_req falls (interface, Core reset alone). The plan held reg_ack
       low instead, which row 17 shows to be unsafe.
     - Run ``reset_min`` with rst_n at its minimum length at clk offsets 0
       to 20 across a write and a read. reg_ack never rises in reset and
       WRITE_COUNT counts each write once. Run ``core_reset``. Passed.
   * - 8
     - Gate unit with three SRAMs on its north edge and three on its south
       edge. In a 145 um square the 84 um rows overlap by 23 um, so each
       row takes half the width, the logic splits into two regions joined
       by a 4.7 um gap, and 160 pins compete for 70% of its tracks.
     - medium
     - The six SRAMs stand upright in one band with a pin channel each, the
       logic forms one region beside them, and signals cross the SRAMs on
       M5 and M6.
     - Floorplan check in ``scripts/`` (CI), and global-route overflow of
       ``gla_gate`` at its first placement. The gate's floorplan check passed at its first placement. Global routing has not run, so overflow is open.
   * - 9
     - With every channel 12 um wide the top outline is 585 x 298 um, an
       aspect ratio of 1.96 instead of 2.
     - low
     - Channel widths are chosen at most 12 um so that the outline is 2:1.
       At the planned sizes, 11.75 um across and 10 um down give
       584 x 292 um.
     - Floorplan check in ``scripts/`` (CI), aspect ratio and channel
       widths. Open: the top has not been placed.
   * - 10
     - The state banks are never cleared and the stream has no sequence
       start. The first chunk after reset reads an unwritten SRAM (X in
       simulation, any value in silicon, and a NaN survives every decay),
       and a new sequence needs a register write that has no place in the
       stream.
     - high
     - A chunk whose first beat carries the start flag, and the first step
       after a core reset, begin with a starting step. Its output state
       term is forced to zero and its pass writes U without reading S.
       Padding carries k = 0, v = 0 and a gate logit of 16 or more, where
       the plan asked for a = 0, which no finite logit gives
       (specification, Sequences).
     - Runs ``sequences`` and ``core_reset``, and the four-state simulation
       with no unknown on out_data after reset. Passed, and the four-state simulation shows no unknown control output.
   * - 11
     - The decay vector (64 FP32 values a step, needed one step ahead) has
       no storage in the lane. Double-buffered flops would take 4,096
       flops, about 18% of the lane.
     - medium
     - d of two steps sits in spare words of the V tile and is read four
       values at a time (specification, Memories).
     - Run ``workload`` with a different decay per dimension over two
       chunks, against the model. Passed.
   * - 12
     - A 16-bit log gate over [-64, 0] has a step of 2^-10, so a gate logit
       above about 4.9 gives no decay. At g = 5 a token 64k back keeps
       weight 1 instead of about 2 x 10^-12, and undecayed state grows
       toward the accumulator's range.
     - medium
     - Log gates and their sums are kept in units of 2^-20, and d is formed
       from the unrounded sum. Only the 16-bit value used for rescaling is
       rounded (specification, Log gates). A logit above about 12 still
       gives no decay and is listed as a known limit.
     - Run ``slow_decay`` with g = 5 and g = 6, checked up to token 3 of
       the second step, where the decay first acts on the state term.
       ``model.check_accuracy``, d against FP64 over the case's four
       chunks. Passed.
   * - 13
     - The block scale of K~ runs along tokens and is known only once a
       16-token slice is complete, and the input scales of the raw keys
       have no storage.
     - low
     - K~ is quantized in two reads of the raw-key buffer (block maximum,
       then values), so the transpose register holds bytes. The raw keys'
       scales sit in flops beside the buffer (specification, Rescaled
       operands and Memories).
     - Cell count of ``gla_gate`` at trial synthesis in ``runs/``. Run
       ``review`` with keys of mixed scales. Passed. The gate's cell count is recorded in runs.
   * - 14
     - The plan runs four state passes a chunk, while the requirements
       describe one pass that adds the chunk update.
     - low
     - Kept. The four step updates compose exactly, and a chunk-level pass
       would need four times the gate's buffers (specification,
       Algorithm).
     - ``model.check_accuracy``, four sub-chunk steps against a chunk-level
       FP64 reference. Passed.
   * - 15
     - The order of output beats is undefined. Mirroring the input order
       sends one head after another, which serializes the lanes at
       4 heads x 5,120 cycles x 4 steps = 81,920 cycles a chunk, above
       60,000. Holding the other three heads' outputs instead needs 6 KB
       (3 x 16 tokens x 64 values x 2 bytes), which the top does not have.
     - high
     - Beats leave in the order token, 16-column group, head, and out_last
       marks token 15, group 3, head 3 of the fourth step (specification,
       Schedule).
     - Every run that checks outputs, ``workload`` first. Passed.
   * - 16
     - The tag carries no sub-chunk number. After a core reset in
       mid-chunk, the rest of the old chunk is taken as a new one, and
       every later chunk is shifted by the same number of beats.
     - high
     - After a core reset the input stage accepts and discards beats until
       one carries the start flag, and STATUS.SYNCING is 1 meanwhile
       (specification, Sequences).
     - Runs ``core_reset`` and ``sequences``. Passed.
   * - 17
     - With row 7's first fix, a core reset repeats an access that was
       acknowledged while reg_req is still high. Its second acknowledge
       then answers the master's next access.
     - medium
     - A flag in reg_clk holds reg_ack high and masks the request until
       reg_req falls, whatever the core reset does (interface, Core reset
       alone).
     - Runs ``core_reset`` and ``reset_min``. Passed.
   * - 18
     - Row 6's first fix gated in_ready, out_valid and reg_ack with the
       asynchronously asserted reset. They then change between clock edges
       while their receivers run, and the master's flops can go
       metastable.
     - medium
     - Handshake outputs come only from flops. The assertion of a reset is
       synchronized into each port's clock, the port closes first and the
       logic behind it resets later (specification, Clocks, resets and
       modes).
     - Runs ``core_reset``, ``reg_reset`` and ``reset_min`` as in row 6,
       and a check in every run that these outputs change only at an edge
       of their clock. Passed.
   * - 19
     - With natural-log gates, each exponential unit (Q~, K~, K'' and d)
       must multiply its sum by log2 e before it can split the result into
       an exponent and a fraction. For a sum of -10 the value 2^-14.43 has
       exponent -15, which is known only after the multiply.
     - low
     - Log gates are kept in base 2, lambda = a log2 e, with the clamp at
       4 log2 e (6051102 units of 2^-20). The integer part of a sum is the
       exponent (specification, Algorithm and Log gates). The values are
       unchanged, since 2^(a log2 e) = e^a. Over all 65,280 gate values
       with scale codes 0 to 254, lambda is within 2^-21 of the clamped
       a log2 e.
     - ``model.check_accuracy``, lambda against a log2 e for every gate
       value. The reference model's self-test checks mu over all 65,536 byte and scale inputs against 320-bit mpmath, and passes.
   * - 20
     - The plan's 48-bit fixed-point accumulator cannot span its products,
       whose exponents run from -266 to 272 (E4M3 at scale codes 0 to
       255). A head sent at scale code 150 (elements near 2^23) gives
       products near 2^46, one at code 100 gives products near 2^-54, and
       no 48-bit window holds both.
     - high
     - The accumulator keeps 48 bits with a block exponent, and each
       cycle's products are aligned to its largest (specification,
       Accumulator). Products more than 2^24 below it are truncated, a
       known limit. acc stays below 2^47, so no saturation is needed.
     - Run ``review`` with scale codes near both ends, against the model.
       ``model.check_accuracy``. Passed with scale codes 0xFF and 160 (cases special_codes and key_scale).
   * - 21
     - With a block exponent the result depends on the order of cycles.
       Three one-product cycles with P = -16522, 33838 and 55125 at
       Y = 0, 20 and 55 end one unit apart in acc when the last two are
       swapped.
     - low
     - The order of cycles of each accumulation is fixed (specification,
       Accumulations), so the RTL and the model agree bit for bit.
     - Every run that compares outputs with the model bit for bit,
       ``workload`` first. Passed.
   * - 22
     - The plan leaves overflow open. Keys and values sent at scale code
       200 (elements up to 448 x 2^73) give products near 2^163.6, above
       the FP32 range, so U is Inf. A later U
       of the other sign gives Inf - Inf = NaN, which d x S keeps in the
       state until the next start. The E4M3 NaN code does the same from
       the input.
     - medium
     - No Inf, NaN or negative zero is produced. Every conversion
       saturates at the largest finite value of its format, and the E4M3
       NaN code reads as +-480 (specification, Input elements and
       Internal formats).
     - Run ``review`` with K and V at scale code 200, against the model.
       Passed with scale code 0xFF (case special_codes); code 200 is not in a case yet.
   * - 23
     - A sub-chunk arrives every 1,024 cycles at full source rate, and a
       step takes about 10,400. Without credits the gate writes sub-chunk
       n into tile half n mod 2 while step n - 2 still reads it. At cycle
       1,100 of that step, for example, the lanes are at token 3, so
       tokens 4 to 15 use the queries of sub-chunk n and the state update
       reads its K~ and V. K'' sent early overwrites the keys of the
       diagonal in the same way.
     - high
     - The gate holds two tile-half credits and one K'' credit after
       reset (specification, Sequencing). half_free returns a tile half
       once all four lanes have finished a step, and kfree returns the K''
       region once all four have finished its diagonal and output phases.
     - Runs ``workload`` and ``backpressure``, and a lane assertion that no
       operand write reaches a tile half or the K'' region that a running
       step still reads (``lane_operand_check``, beside the state row
       check). The runs passed with it. In scratch copies it fired on a
       third tile-half credit and on a second K'' credit. Note that
       ``backpressure`` stops at 128 output beats, before the first
       tile half returns, so the credit return is exercised only by
       ``workload`` at full rate and not under back-pressure.
   * - 24
     - One FP32 multiply and one add per state value, each in one or two
       stages, missed the 1.111 ns clock by 0.55 to 0.85 ns at an early
       estimate. The 10-cycle row bound leaves a row about five cycles for
       the pass, too few for the stages that a single multiplier and adder
       would need at this clock.
     - high
     - The pass has two FP32 multipliers of four stages and two adders of
       three, taking a row's elements two at a time. A row is read four
       cycles before its first update and written back exactly 10 cycles
       after its read (specification, State row bound). The B0 flush sits
       in both adders' last stage.
     - The lane's state row assertion in all twelve runs, and every run
       bit for bit against the model. Passed. The lane's tree closed at
       +24.3 ps (placement parasitics).
   * - 25
     - ``op_valid`` reached the clock-gate enables of the lane's operand
       queue through three gates. A clock gate is clocked about 240 ps
       ahead of the registers' mean, from which the 647 ps port budget
       counts, so the enables missed setup by 97 ps after the lane's first
       tree.
     - medium
     - A free queue entry loads the operand bus whenever ``op_ready`` is
       high, so the enables come from flops. A word loaded without
       ``op_valid`` is never counted.
     - All twelve runs passed; the lane's next tree met setup (+24.3 ps).
   * - 26
     - The output merge selected one of four lanes by a single head
       register and loaded the output register at the east edge in the
       same cycle. The select fanned out to 1,024 gates on both sides of
       the gate, and a west lane's result crossed the die, so the top's
       placement missed by 169 ps on that path; ``res_ready`` also
       depended on ``out_ready`` (445 ps of external delay) through the
       skid logic.
     - medium
     - A merge register for each pair of lanes between its two lanes,
       loaded with zero when the other pair is taken, and a five-entry
       queue at the east edge (output register and a four-entry buffer
       written and read in turn). A lane is offered ``res_ready`` only while
       a registered occupancy, which never reads low, leaves room, so
       ``res_ready`` no longer depends on ``out_ready`` and the merge still
       passes one beat a cycle (specification, Sequencing).
     - All bench runs pass, with back-pressure on the output stream
       (``FIGURE chunk_cycles`` 48,855, one cycle more than before); the
       top's mutants and coverage pass (runs, top_merge).
   * - 27
     - With the clock tree built, ``out_ready`` (445 ps of external delay)
       reached the enables of the output queue's clock gates, which are
       clocked about 300 ps ahead of their registers on the east edge, and
       the top's tree stage missed setup by 447.7 ps at those enables.
     - medium
     - The buffer stores every merged beat at its write select (the select
       and count advance only for a beat that did not go straight to the
       output register), so its gates are enabled from registers. The
       output register loads through a multiplexer enable, with no clock
       gate (specification, Sequencing).
     - All bench runs pass with the change (``FIGURE chunk_cycles``
       48,855, unchanged); the top's next tree stage is in runs,
       top_route.
   * - 28
     - The queue's buffer (1,024 flops) stood at the east edge with the
       output register, so both merge registers' 256-bit buses and the
       buffer's cells met in the 8.7 um row channel between lanes 1 and 3.
       The channel has no horizontal track over the lanes, and global
       routing overflowed (33,770 after 20 extra iterations, 88% there).
     - high
     - The queue's data path, output register included, moves to the
       centre column beside the merge registers, bits 0 to 127 south of the
       gate and 128 to 255 north of it, each half with its own clock gates.
       Only ``out_data`` crosses east, half through each edge row channel,
       to pins spread along the east edge; the queue's pointers and counters
       stay at ``out_ready`` (specification, Sequencing; floorplan).
     - All bench runs pass (``FIGURE chunk_cycles`` 48,855, unchanged); the
       top's global route is in runs, gla_top_queue.
   * - 29
     - ``feed_ready`` leaves the gate 647 ps into the cycle (734 ps on the
       routed gate's view at SS) and ran to the input stage at the west
       edge, about 250 um away, where it reached the beat register's clock
       gate and ``in_ready``. The top's tree stage missed setup by 434 ps
       there.
     - medium
     - A two-entry feed stage at the gate's west face: ``feed_ready`` moves
       only its head entry and counts, and the input stage pushes a word
       when a registered room flag allows it. One word a cycle still passes,
       and a word that finds the stage empty is not delayed (specification,
       Feed).
     - All bench runs pass (``FIGURE chunk_cycles`` 48,855, unchanged); the
       top's tree stage is in runs, gla_top_queue.
   * - 30
     - The top's scan chains ran through lane 0, 1, 2 and 3 in turn, so
       three of each chain's links between partitions joined a west lane's
       scan output to an east lane's scan input straight across the gate,
       where the top has no east-west routing layer (12 nets; runs,
       gla_top_queue, run H).
     - low
     - The chains run through lane 0, lane 2, the gate, lane 3 and lane 1:
       down the west lanes, through the gate's north face and up the east
       lanes (specification, Clocks, resets and modes). Scan content and
       length are unchanged.
     - All bench runs pass (``FIGURE chunk_cycles`` 48,855, unchanged); the
       scan shift simulation of the routed top and the global route are in
       runs, gla_top_detour.
