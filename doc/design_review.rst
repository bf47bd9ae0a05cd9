Design review
=============

The plan was reviewed against the requirements before design work, by
reviewers who had no part in it and worked concrete cases through it. A
second set of cases came from a later reading of the plan, and the changed
plan was reviewed again in the same way. Each row gives the failing case,
its severity, the fix now in the specification, and the testbench run or
flow run that covers it. Runs are named as the bench takes them
(``ltm_slice_tb +test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Update A of a word reads at edge n+1 and is written at n+4. Update C of the same word two slots later reads the old word, and by C's loop cycle A's result has left a one-deep forwarding window, so A's count is lost. Three slots apart, C's read meets A's write and returns X.
     - serious
     - Each result stays forwardable for four slots (loop register, write register, two history registers), newest match wins, matches decoded a stage ahead; the issue stage does not read a word that the macro writes at the same edge.
     - ``ltm_slice_tb +test=forward``: bank 0 updates of one word 1 to 5 slots apart, alone, between other words and alternating with them, dumped against the model
   * - R2
     - A walker reads a word through the idle read port at the edge at which an update writes it, gets X, and the X reaches the quantile table and a postcard. A register read can meet the write the same way.
     - serious
     - A register read of a word that an update writes at that edge takes the written word from the first history register instead of the macro. A walker read of such a word, and any read that meets a walker write-back of its word, waits a cycle.
     - ``ltm_slice_tb +test=forward``: a bank 1 pattern that leaves macro 0 free only at queue 1's write-back edge, with histogram and ``QUANTILE`` reads against it; ``ltm_slice_tb +test=refresh``: walker reads next to updates of the same word; ``ltm_slice_tb +test=reads``: twelve reads of a word updated in every cycle
   * - R3
     - A packer that holds a beat until four postcards are present delays the first of a burst of four by three cycles, 14 against the limit of 13.
     - serious
     - A beat leaves as soon as the export register is free; postcards are packed only while the export is stalled.
     - ``ltm_top_tb +test=latency``: a lone postcard from every slice and bursts of two to six from slice 0, each at its stated latency and against the model
   * - R4
     - Slices 0 and 3 each offer a postcard every clock and the rest are idle. Fixed station weights give slice 0 three times slice 3's share.
     - serious
     - Each hop carries a registered count of busy slices behind it, and stations weight by those counts.
     - ``ltm_top_tb +test=fairness``: shares within one per round for all eight slices, slices 0 and 3, 0 and 6, column 1, and slices 2, 3 and 7
   * - R5
     - At one event per bank per clock no update slot is idle, so each register read that takes one leaves a backlog that never drains, and a histogram dump fills the collision queues.
     - serious
     - Register reads use a macro's read port in any cycle in which no update reads it, or take their word from an update's write of it at that cycle's edge, ahead of the walker, and take an update slot only when no such cycle comes in 32 cycles (*Saguaro-LTM interface*, Slice registers). The specification states the slot's cost.
     - ``ltm_slice_tb +test=workload``: all 1,024 words read during the sustained workload, with no collision drop and 4.0 updates per clock; ``ltm_slice_tb +test=reads``: at exactly one event per bank per clock on word 0 of each bank's first queue, twelve reads of another word of the same macro and twelve of the updated word, with no collision drop and every counter exact, then three words of one macro in turn, where reads of the other macro cost nothing and reads of the busy macro cost the stated events
   * - R6
     - A word untouched for eight ticks has a tag equal to the epoch again and never decays; untouched for two to seven ticks it halves only once.
     - serious
     - Counters shift by the ticks elapsed since the tag (mod 8), and walkers write lagging words back. A write-back needs the macro's write port, so only words of a macro that takes an update in every cycle can alias. While the walker waits on a macro that takes an update in every cycle, the bank sweeps the other macro for lagging words. ``WALK_OVERDUE`` shows a walker that has not finished its pass.
     - ``ltm_slice_tb +test=decay``: words idle for 1, 3, 7 and 9 ticks, and bank 2 saturated so that its walker stops and ``WALK_OVERDUE`` counts; ``ltm_slice_tb +test=stale``: walkers off, words that miss 1 to 10 ticks against the lazy model; ``ltm_slice_tb +test=busy``: a hot word on macro 0 of bank 0 for nine ticks, then in every bank three words of one macro in turn for eight, with every word of the other macro exact after each and ``REFRESHES`` exactly 128 a bank a tick
   * - R7
     - With ``rst_n`` low and no write arriving, closed clock gates keep thresholds, enables, counters and the sequence number at old values, and the first postcard after reset uses stale settings.
     - serious
     - Every clock gate is open while its block's reset is asserted.
     - ``ltm_slice_tb +test=reset``: core reset in mid-traffic after thresholds were set, every register's reset value and the first postcards after it; ``ltm_top_tb +test=core_reset``: register sweep after a core reset; the four-state reset simulation (``make reset-x``)
   * - R8
     - Slice 0 reads the quantile table for a postcard every clock, so a register read of the quantile window, which only ages behind scanner writes, is never granted and ``reg_ack`` never rises.
     - serious
     - Superseded by S1: postcards no longer use the table's port, and a register read has priority over a walker write.
     - ``ltm_slice_tb +test=quantile``: 256 ``QUANTILE`` reads, each within 8 cycles, while a postcard leaves every clock; ``ltm_top_tb +test=latency``: timed ``QUANTILE`` reads during slice 0's saturated stream
   * - R9
     - The core raises acknowledge with read data, ``reg_clk`` captures it in its first synchronizer stage, then ``rst_n`` clears the core-side acknowledge and data, and the read completes with wrong data and no error.
     - serious
     - The core-side handshake registers are reset by ``reg_rst_n`` synchronized into ``clk``, not by ``rst_n``; a request that arrives during core reset waits; an access that the core reset cuts off completes with ``reg_error``.
     - ``ltm_top_tb +test=core_reset`` at two ``reg_clk`` phases: core reset before, during and after a read, a write and a slow histogram read, then an access in the first cycle after it
   * - R10
     - An east-edge clock entry with a tree balanced to the westmost slice puts a long insertion on the head's export registers, which must still sit in sign-off's port skew window.
     - minor
     - Port budgets count from the mean register arrival; the top's tree balances its registers against the slices' internal latency.
     - top routed timing and flat timing (not run yet)
   * - R11
     - With random queue numbers each bank sees binomial arrivals against one service a clock, which drops about 3.5% at depth 8, so the sustained figure would read about 3.86.
     - minor
     - The sustained workload is exactly one event per bank per clock; the random spread is the imbalance case, reported apart.
     - ``ltm_slice_tb +test=workload`` (``slice_updates_per_clock``) and ``ltm_slice_tb +test=imbalance`` (``imbalance_updates_per_clock`` and ``imbalance_drop_percent``)

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - One sample a clock keeps the single-port quantile table busy with postcard reads, so every forced walker write takes a cycle from the postcards. After the third forced write the latency reaches 14 cycles and later samples drop, although the slice must send one postcard a clock.
     - serious
     - Postcards read a 128 x 5 flip-flop copy of p99, written with the table; the macro serves only walker writes and register reads.
     - ``ltm_top_tb +test=latency``: slice 0 samples every clock for 2,000 cycles while its walkers write the table, and every postcard leaves at 11 cycles with none dropped; ``ltm_slice_tb +test=quantile``
   * - S2
     - A histogram read is waiting in a slice when ``reg_rst_n`` alone is pulsed. Management then starts a write, and the old read response acknowledges it.
     - serious
     - An outstanding-access flag that only the core reset clears holds any new access until the old response has returned and been discarded.
     - ``ltm_top_tb +test=reg_reset`` at two ``reg_clk`` phases: a slow histogram read cut off by a ``reg_rst_n`` pulse of the minimum length, then a read in the first ``reg_clk`` cycle after it, which must wait for the old response and not take it
   * - S3
     - Slice 0 sends one postcard and goes quiet. The count behind station 1 drops to zero while the postcard waits in the hop, and with slices 1 and 5 saturated it is never granted.
     - serious
     - A chain input that holds a postcard has a weight of at least one.
     - ``ltm_top_tb +test=fairness``: six lone postcards of slice 0, at each phase of station 1's turn, each exported within 64 cycles while slices 1 and 5 saturate
   * - S4
     - Nothing clears the histogram and quantile memories after reset, so a queue starts with random counts, and after a core reset alone a word written at epoch 5 looks three ticks old.
     - serious
     - After every core reset the slice clears all nine macros in parallel for 128 cycles; events are ignored and register accesses wait meanwhile. The macro models start with non-zero contents.
     - ``ltm_slice_tb +test=reset``: zero histograms and quantiles over random macro contents, events during reset and clear not counted, ``STATUS.init_busy`` read at once, a ``HIST_ADDR`` write and a ``QUANTILE`` read held to the end of the clear, and a sample on every queue carrying p99 0; ``ltm_top_tb +test=core_reset``
   * - S5
     - Bank 0 takes one event every clock, so no update slot is ever idle and the refresh that the walker asks for is never issued. A stopped queue's counts come back after eight ticks.
     - serious
     - Walkers write lagging words back through the idle write port of the macro, four edges after their read, cancelled when an update of that word is in flight or reads it at that edge.
     - ``ltm_slice_tb +test=refresh``: stopped queues under one event per bank per clock with alternating macros for nine ticks, read after the eighth and the ninth

Review of the changed plan
--------------------------

The changed plan (rows S1 to S5 and the indirect histogram read) was
reviewed again against the requirements.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - Sojourns below 1 us all fall in word 0. With the macro chosen by ``bucket[2]`` alone, every bank reads macro 0 in every cycle at the peak rate, so every walker stops, quantiles freeze and untouched words of macro 0 alias after eight ticks.
     - serious
     - The macro is chosen by ``bucket[2] ^ queue[2]``. A single hot queue can still stop its bank's walker, which is stated and counted in ``WALK_OVERDUE``, and the bank then refreshes its other macro by a sweep. A forced register read pre-empts the queue head.
     - ``ltm_slice_tb +test=refresh``: sojourns below 1 us at one event per bank per clock over four ticks, with ``WALK_OVERDUE`` 0; ``ltm_slice_tb +test=decay``: one hot macro stops its walker, counted, and forced register reads pre-empt the queue head
   * - C2
     - An update whose read was suppressed (it forwards from the write at that edge) leaves the macro's read port idle. A walker reads there and schedules a write-back for the edge at which that update writes, so two writes meet on one port. Separately, a write-back and an update read of the same word at one edge had two conflicting rules.
     - serious
     - A walker reads a macro only when no update was issued to it, read or not. A register read, which writes nothing back, may use a macro whose update read was dropped. A pending write-back is cancelled when an update reads its word at that edge, and the update reads normally.
     - ``ltm_slice_tb +test=refresh``: in every bank, an update of the word that the walker reads 1, 2 or 3 edges before the read or 4 edges after it; ``ltm_slice_tb +test=forward``
   * - C3
     - The core side of the register port, reset only by ``reg_rst_n``, had no register for the access on the bus. After ``reg_rst_n`` alone a late response answers the next access, and after ``rst_n`` alone the port waits for a response that the stations have lost.
     - serious
     - A busy register that only the core reset clears tracks the access, discards its late response, and holds new accesses; after a core reset the handshake side completes the lost access with ``reg_error``.
     - ``ltm_top_tb +test=reg_reset``, ``ltm_top_tb +test=core_reset``
   * - C4
     - The export budget was given from the export register's clock pin, but the top's clock pin is on the east edge and the tree is balanced to the westmost slices, so an insertion of 250 to 350 ps would leave little of the 372 ps.
     - serious
     - Port budgets count from the mean clock arrival at the port registers, so insertion cancels; the tree gives the head an early branch and keeps port registers within 30 ps of their mean.
     - top routed timing, ``clocks`` check of sign-off (not run yet)
   * - C5
     - At a collision queue depth of 12 to 16 the 16-cycle windows for decay order and register-read freshness are too short.
     - minor
     - The windows are stated as 8 + ``COLLISION_DEPTH`` cycles.
     - ``ltm_slice_tb +test=refresh``: updates in every cycle across a tick, against the 12-cycle window; ``ltm_slice_tb +test=workload``: reads in flight include every event 12 cycles before the ``HIST_ADDR`` write
   * - C6
     - The plan still described the refresh through the update loop, and claimed that register reads keep counts exact though they do not write back.
     - minor
     - Stale text removed; only updates, walker write-backs and forced register reads re-tag a word.
     - document change
   * - C7
     - With every register access waiting during the memory clear, ``STATUS.init_busy`` could never be read as 1, and the read bounds did not hold during the clear.
     - minor
     - Only ``HIST_ADDR`` writes and ``QUANTILE`` reads wait during the clear; the bounds apply after it.
     - ``ltm_slice_tb +test=reset``
   * - C8
     - A station count that includes a slice masked in ``ARB_MASK`` gives the unmasked slice behind it two thirds of a share.
     - minor
     - Counts include only unmasked slices with postcards.
     - ``ltm_top_tb +test=fairness``: masked slice 4 saturated beside slices 0 and 3, which share equally
   * - C9
     - Clearing ``EXPORT_CTRL`` while a beat is held would withdraw ``exp_tvalid``, which AXI4-Stream forbids.
     - minor
     - The enable stops only new beats.
     - ``ltm_top_tb +test=backpressure``: ``EXPORT_CTRL`` cleared while a beat is held, which stays until taken
   * - C10
     - ``TS_DELAY``, the reset latency to each slice, and the tick latency were left to the RTL, so the bench had no number to check.
     - minor
     - The numbers are stated in the specification (Top, Time and decay).
     - ``ltm_top_tb +test=latency``: ``TS_DELAY`` in every postcard; ``ltm_top_tb +test=decay``: the first tick 8,192 cycles after the write and one halving in every slice; ``ltm_top_tb +test=core_reset`` at two ``reg_clk`` phases: after five core resets, an event to every slice at edges 133 and 134 counted from the first edge that samples ``rst_n`` high, of which each slice's histogram and ``EVENTS`` hold only the second
   * - C11
     - The error rules contradicted each other, and a request held through a register domain reset had no stated outcome.
     - minor
     - One rule for ``reg_error`` with its three cases. A request held high through a register domain reset is not carried out, and the port waits for ``reg_req`` to fall before it takes a new one.
     - ``ltm_top_tb +test=registers``: unmapped addresses and read-only writes; ``ltm_top_tb +test=reg_reset``: cut-off accesses and a request held through the reset
   * - C12
     - Whether a pop frees an entry for writes at the same edge, and the width of the slice counters, were unstated.
     - minor
     - A pop frees its entry at the same edge; slice counters are 32 bits and wrap.
     - ``ltm_slice_tb +test=forward``: four lanes into bank 2, where lane 0 is taken in every cycle, so a pop frees its entry at the same edge; ``make formal``: a bounded check from any register state that every slice counter wraps from 0xFFFFFFFF to 0 and loses no increment behind its clock gate, which fails on a saturating counter and on a gate that closes early
   * - C13
     - A slice input budget without a minimum sets the hold arrival equal to the setup arrival, so slice hold checks at its ports prove nothing.
     - minor
     - Every slice port budget has a minimum of 0 ps.
     - slice sign-off timing, ``constraints/ltm_slice_func.sdc``

Review of the overflow ECO
--------------------------

The specification as changed for the overflow ECO was reviewed in the
same way. The bench runs named here are those of the ECO's patched
benches, which the ECO's sign-off configurations (``ltm_slice_eco`` and
``ltm_top_eco``) run. The ECO's slice bench holds at most twelve runs, so
its ``overflow`` run is the ``halve`` case, a core reset, then the
``overflow`` case, and its ``read_path`` run is the ``reads`` case, a core
reset, then the ``busy`` case. The cases keep their names here. ``make formal`` includes the proof of the bank's
overflow rule on the patched RTL, with its fault cases.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - A decay tick lands while a word at 32,767 with a lag of 0 is in the loop. With the shift set against the old epoch and the tag written from the new one, the word ends at 16,384, flagged and tagged with the new epoch, and that tick's halving is lost. The plan did not say which epoch an update uses.
     - serious
     - The slice's epoch at the edge that loads the read data register sets the shift, and the bank's copy of the epoch, loaded at the same edge, gives the lag-zero term and the written tag, so a tick falls between two updates of a bank (specification, Bank loop). The RTL patch already worked this way.
     - ``make formal``: the shift, the lag-zero term and the written tag come from one epoch value, from any register state, failing when the shift takes the older epoch or the tag the newer one; ``ltm_slice_tb +test=halve``: an overflowing update two edges before a tick, read against both allowed results; ``ltm_slice_tb +test=overflow``: a word at 32,767 for every place of the tick from 2 cycles before to 14 cycles after its saturating event, each bank's words read together against the cuts of its order, failing when the tag takes the newer epoch, the shift the older one, or the overflow test ignores the lag
   * - O2
     - A forced register read of a word at 32,767 goes through the loop with a zero increment. A halving test that ignores the increment halves the word and sets its flag.
     - serious
     - The test is gated by the increment, so a forced read leaves the decayed word with its flag (specification and interface, Overflow). The RTL patch already worked this way.
     - ``make formal``: a zero increment leaves the loop result equal to the decayed source with its flag, failing on a forced read that is tested as an increment of counter 0; ``ltm_slice_tb +test=halve``: a register read of a word at 32,767, forced through the loop after 32 cycles behind updates of its macro, reads it unhalved with flag 0
   * - O3
     - Several events of one word arrive within ``W`` of one tick. Ordered against the tick one by one, they let a reference model accept a word in which an event was halved by the tick and an earlier event of the same word was not.
     - minor
     - Each bank applies its events in the order in which they were sampled, and a tick takes effect at one point in that order (interface, Histograms and decay).
     - The reference model applies a bank's updates in sampled order, by edge and then lane, and places a tick at one cut of that order for all the bank's words; its self-test checks that two words of one bank never end with the later event halved and the earlier one not. ``ltm_slice_tb +test=overflow``: the saturating words of each bank, their events 4 edges apart around one tick, read together against one cut
   * - O4
     - The plan said both that the loop must keep at least 60 ps of setup slack and that this margin was kept for the ECO, so the floor after the ECO was not stated.
     - minor
     - The 60 ps were the ECO's allowance. After the ECO the loop must keep a setup slack of at least 0 ps at the slow corner (specification, Bank loop).
     - ``make eco-slice-report`` (bank loop line): +91.8 ps on the signed-off slice and -16.4 ps on the ECO's first routed database (record *Overflow ECO on the slice*), so the rule is not met yet; ``make flat-timing-eco`` on the ECO databases of both levels: not run, since the slice's ECO is not closed and the top's ECO was not built
   * - O5
     - The frozen release wrote bit 63 and bit 31 of ``HIST_DATA0`` as 0, so its netlist has no flip-flops for them. The ECO adds 29 flip-flops a slice that need scan stitching and count against the limit of 3% of the slice's instances.
     - serious
     - The specification's Overflow section lists the new flip-flops and the checks that judge them.
     - Sign-off of the ECO's second routed form (``signoff/ltm_slice_eco.toml``): equivalence of the ECO netlist with the patched RTL's synthesis passed, and the 3% goal read 2.993% of the signed-off slice's 51,454 instances; ``make scan-flush-slice`` on that database: 8 chains of 6,569 flops (29 new) shift. The four-state reset check on the patched RTL: not run; ``make reset-x`` reads the frozen RTL only.
   * - O6
     - Histograms and decay said that an overflowing event halves its word "instead", although the event is counted, and that the counts are exact, which a halving breaks. Overflow said that flagged counters count at half weight or less, although events after the halving count in full. Aliasing gave 1,400 cycles for a walk and Quantiles and the specification 1,500. Bit 15 of ``HIST_DATA0`` and ``HIST_DATA1`` and bit 31 of ``HIST_DATA1`` were not specified.
     - minor
     - Reworded. A pass of one queue takes 43 cycles without traffic, so a walk of a bank takes about 1,400 cycles everywhere. The three bits read 0.
     - document change; no run measures the walk time
   * - O7
     - A counter at 32,766 that takes one event must read 32,767, unhalved and without the flag.
     - minor
     - Test
     - ``ltm_slice_tb +test=halve``: a word loaded to exactly 32,767 reads flag 0, and four lanes on a counter at 32,765; ``ltm_top_tb +test=halve``: words in every slice streamed to 32,765 and topped up to 32,767 and 32,766, read before the overflow; ``make formal``: fails when a counter at 32,766 halves its word
   * - O8
     - Every row of the interface's Overflow examples table must be run.
     - minor
     - Test
     - ``ltm_slice_tb +test=halve``: rows 1, 3, 4 and 5 (an overflow, a full word one tick behind touched after the tick, register reads of a full word, and a halved word behind a tick that then takes an event in another counter); ``make formal``: the loop rule for every source word; ``ltm_slice_tb +test=overflow``: row 2 with the table's own counters
   * - O9
     - Events that are dropped at a full collision queue or arrive while ``CTRL.hist_en`` is clear must never halve a word or set its flag.
     - minor
     - Test
     - ``ltm_slice_tb +test=overflow``: lanes 1 to 3 of 40 cycles dropped at bank 2's full queue, all on a full counter, and events on a full counter while ``hist_en`` is clear, four of them in one cycle; each word reads unchanged with flag 0, ``COLLISION_DROPS`` and ``EVENTS`` are exact, and one counted event then halves it. Fails when events are counted with ``hist_en`` clear.
   * - O10
     - Four lanes of one cycle hit one word where their order changes the result, and the same case with the lanes swapped.
     - minor
     - Test
     - ``ltm_slice_tb +test=halve``: four lanes on two full counters in a random lane order, and four lanes on one counter; ``ltm_top_tb +test=halve``: four lanes on one counter and two lanes on another in every slice; ``ltm_slice_tb +test=overflow``: four lanes of one cycle on a full word, in an order that decides the result, and the same events with the lanes swapped, failing when a bank takes a cycle's lanes from lane 3 down. The two-lane case of ``ltm_slice_tb +test=halve`` now accepts only the sampled order.
   * - O11
     - A hot word overflows and is updated again 1, 2, 3, 4 and 5 cycles later, so the halved word and its flag come from each forwarding source in turn.
     - minor
     - Test
     - ``ltm_slice_tb +test=halve``: events 1 to 5 edges after the overflowing one on a word at 32,767; ``make formal``: the flag is taken with the counters from the macro and from the loop, write and history registers
   * - O12
     - A walker write-back races a halving of its word: once a write carries the flag, no later write of the word may carry 0 until the clear. It was not said whether a forced register read counts as an update for cancelling a write-back.
     - minor
     - A forced register read counts as an update for both cancellation rules (specification, Walkers and refresh).
     - ``ltm_slice_tb +test=halve``: a walker reads a word at 32,767 just after a tick whose overflowing update was sampled two edges before it, and an update reads a halved, lagging word at its write-back edge; ``make formal``: the second read path and the write-back keep bit 63, failing when a write-back clears it; ``ltm_slice_tb +test=overflow``: in banks 0, 2 and 3 a forced read of a halved word that lags a tick is in flight, 1, 2 and 3 edges after its issue, when the walker reads that word, and every halved word keeps its counters and flag through the walks after it, failing when a write-back clears bit 63. A forced read cannot read its word at the write-back edge, because a waiting register read goes ahead of the walker on the same macro, and a forced read in flight writes the same word that the write-back would, so no run shows the cancel itself.
   * - O13
     - A memory clear after a core reset in mid-traffic must clear every flag, a ``HIST_ADDR`` write right after the reset must wait for the clear, and a register domain reset alone must keep the flags.
     - minor
     - Test
     - ``ltm_slice_tb +test=halve``: a core reset after the halvings, then a ``HIST_ADDR`` write at once, which waits for the clear and reads flag 0; ``ltm_top_tb +test=halve``: with traffic on four other queues of every slice, a register domain reset alone keeps every flag, read from the first access after it, and a core reset clears the flags in every slice; a ``HIST_ADDR`` write in the first register cycle after the core reset is acknowledged only after the clear and reads zero with flag 0, failing when histogram reads are not held during the clear
   * - O14
     - A halving between a walker's two passes over a queue must show as 31 in ``QUANTILE`` and in the p99 of the queue's postcards until the next walk.
     - minor
     - Stated in the specification (Overflow) and the interface (Quantiles).
     - ``ltm_slice_tb +test=overflow``: updates of macro 0 hold bank 1's walker at word 2 of queue 1 after its first pass has read word 1 at 32,767, and an event then halves word 1; ``QUANTILE`` reads p90, p99 and p99.9 as 31 and a postcard of the queue carries p99 31, and both are right after the next walk
   * - O15
     - An update and a register read of one word in one cycle must give a bit 31 that belongs to the same version of the word as the counters read.
     - minor
     - Stated in the interface (Histograms and decay).
     - ``make formal``: bit 31 of the read comes from the same register as its counters; ``ltm_slice_tb +test=overflow``: an update that halves a word sampled 8 to 5 edges before the ``HIST_ADDR`` write that reads it, and 28 to 31 edges after the write while the read is forced through the loop. Each read must be one version of the word, flag and counters together, and both versions occur in each set. Fails when the forced read takes bit 31 from the history register.

Review of the overflow ECO's loop form
--------------------------------------

The loop form of the overflow ECO changed (specification, Overflow): the
test is taken from the two registers that the loop's source selects, and a
counter's halved value from the signed-off saturating increment shifted
right by one. A fresh review of that change against the requirements and
the specification checked it case by case over the patched RTL, ran the
overflow proof (``make formal-overflow``, rule and cover tasks) and a
separate SAT comparison of the previous and the current loop form (a
scratch script, not in the repository), which found ``loop_next[59:0]``
and ``loop_halve`` equal for every input.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - O16
     - A hot word takes an update when its selected counter is at 32,767 with a lag of 0, its source being the loop register or the read data register (a word from the macro, the write or the history register).
     - none
     - Holds: the test ANDs the 15 bits of the register that the source select picks, which equals the test after the select; with a lag of 0 the decayed word is the source.
     - ``make formal``: the loop's result equals the reference rule for any register state, and the covers of a halving from the loop register and from other sources are reached
   * - O17
     - The source counter holds 32,767 and the lag is 1 to 7, a tick at the fetch edge with the loop register as source included.
     - none
     - Holds: the lag-zero term blocks the test; after the decay the counter is at most 16,383, so the saturating increment acts as the plain one.
     - ``make formal``: the rule assertion and the covers of a non-zero lag on a full counter and of a tick at the fetch edge with a full source
   * - O18
     - A word halves while other counters hold 32,767, 16,383 or 0, or a full counter sits in a word whose event goes to another counter.
     - none
     - Holds: without its own increment ``kept`` equals the decayed counter, so its halved value is ``floor(c/2)``; only the incremented counter is tested.
     - ``make formal``: the rule for every source word and the one-hot-or-zero check of the increment
   * - O19
     - No halving, with the incremented counter at 32,766 or 16,383 after decay.
     - none
     - Holds: a decayed counter equals 32,767 only with a lag of 0, and the test then fires, so without a halving the saturating increment equals the plain one.
     - ``make formal``: the rule assertion
   * - O20
     - A forced register read (no increment) of a word at 32,767 with a lag of 0.
     - none
     - Holds: the increment gates the test, so the result is the decayed word with its flag.
     - ``make formal``: the rule with a zero increment, and the cover of a forced read of a full word
   * - O21
     - The halved flag (bit 63) and the epoch tag (bits 62:60) in a halving update.
     - none
     - Holds: the test and the halved value use only the four counter fields; bit 63 is the source's flag ORed with the halving.
     - ``make formal``: the tag and the flag taken with the counters from every source register
   * - O22
     - The bank loop's timing against the previous form, in which the halved value came from the loop's source.
     - minor
     - The halved value now follows the shifter and the saturating increment, with one gate before the final select, so the loop's slack is measured again on this form against the 0 ps floor (specification, Bank loop).
     - ``make eco-slice-report``: the bank loop line on the fifth form of the slice ECO (runs/slice_eco.rst)
   * - O23
     - The specification's text against the RTL of this form.
     - minor
     - Bank loop said that the ECO places its test and its halving beside the shifter, and Overflow that the loop gains a 2:1 select; both, and the patch's comment, now say that the halving follows the increment with one gate and a select.
     - document change
   * - O24
     - No fault case of the overflow proof touched the halved value's line.
     - minor
     - Two fault cases added: the halved value not shifted, and the incremented counter halved like the others.
     - ``make formal-overflow-faults``: both must fail the proof

Review of the second read path
------------------------------

The bank's second read path changed (specification, Walkers and refresh)
after two slice runs, ``reads`` and ``busy``, showed register reads costing
events at one event per bank per clock and one busy macro stopping the
refresh of both macros of its bank. Two fresh reviews read the
requirements and the changed documents alone and worked cases through
them. The first (rows Q1 to Q3) reviewed a form in which a walker could
also read a macro whose update read was dropped, with no write-back there.
The second (rows Q4 to Q28) reviewed the form after Q1, in which a walker
read waited a cycle when its word was being written.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - Q1
     - A 4-cycle pattern leaves one macro's read port free in two cycles, one of them with an update issued. The walker, alternating macros word by word, locks to the cycle without write-back permission, so words of a macro that is free half the time are never written back and alias after eight ticks.
     - serious
     - A walker read needs a cycle with no update issued to its macro, read or not, so every walker read can write back. Only register reads, which write nothing, use a macro whose update read is dropped.
     - ``ltm_slice_tb +test=busy``: a hot word on macro 0 holds the walker (``WALK_OVERDUE`` counts every tick after the first, which finds a pass finished) and every macro-1 word is exact after nine ticks; ``ltm_slice_tb +test=decay``: a bank whose macro takes an update in every cycle holds its walker for a whole tick interval
   * - Q2
     - Blocks of 17 cycles of updates on one macro, then 17 on the other: each macro is free half the time, yet the walker reads one word a block and a walk takes over 8,704 cycles.
     - serious
     - The interface's walk bound is stated with the longest run of updates on one macro (12 cycles) and the bank's histogram register reads (40) in it, instead of a free half of the cycles.
     - document change; the bound is derived, not measured
   * - Q3
     - A forced register read whose own read is dropped leaves the macro's read port free; the documents named it as an update only for the cancellation rules, so a walker read could be granted there and its write-back meet the forced read's write.
     - serious as written
     - A forced read counts as an update for every rule of the second read path. The walker's grant tests every issue, forced reads included.
     - ``make formal``: the second read path's data and the write-back on the patched bank; ``ltm_slice_tb +test=decay``: forced reads beside a waiting walker
   * - Q4
     - Updates of two words of macro 0 in two cycles of three, so that the macro's only free edge always carries a write of the walker's first word. The walker waits a cycle there every time and never reads; the other 126 words of the macro are never written back.
     - serious
     - A walker read of a word that an update writes at that edge takes the write from the first history register and keeps its write-back and cancel rules, as a register read does.
     - ``make formal``: a forwarded word reaches the second read data register, failing when it is taken from the macro; ``ltm_slice_tb +test=forward``: a bank 1 pattern in which macro 0 is free only at the write edges of queue 1's word, with ``QUANTILE`` reads that need the walker to read it there
   * - Q5
     - Histogram register reads polled back to back take each free cycle ahead of the walker, so the walk bound fails at 12 updates in a row.
     - serious
     - The bound names at most 40 histogram register reads of the bank during the walk.
     - document change
   * - Q6
     - The interface did not say that a ``HIST_ADDR`` read can cost an event; a testbench written from it would expect no collision drop.
     - serious
     - The interface states the bank's one update a clock, when a read waits, the 32-cycle count and the cost of a forced read at one event per bank per clock.
     - ``ltm_slice_tb +test=reads``: reads of a macro that three words in turn keep busy cost exactly the stated events
   * - Q7
     - ``REFRESHES`` did not say whether sweep write-backs, forced reads or cancelled write-backs count.
     - minor
     - Walker and sweep write-backs count; forced reads and cancelled write-backs do not.
     - ``ltm_slice_tb +test=busy``
   * - Q8
     - The order of a register read, a walker read and a sweep read on the second path, and what the 32 cycles count, were not fixed.
     - minor
     - Register read, then walker, then sweep; the 32 cycles count from the cycle in which the request reached the bank.
     - ``ltm_slice_tb +test=reads`` and ``+test=decay``: reads of a busy macro take exactly 32 cycles before their slot
   * - Q9
     - Wording that a testbench writer must guess: "any read" at a write-back edge, "the update four before it", and the condition of a busy macro.
     - minor
     - Each now names the reads, "the update issued four cycles before it" and "an update is issued to that macro in every cycle".
     - document change
   * - Q10
     - Aliasing spoke of words that nothing reads, although register reads never write.
     - minor
     - Words that nothing writes alias, and the writers (updates, walker and sweep write-backs, forced reads) are listed.
     - document change
   * - Q11
     - With ``walk_en`` clear the sweep, ``WALK_OVERDUE`` and aliasing were not specified.
     - minor
     - Neither walker nor sweep reads, ``WALK_OVERDUE`` counts every tick, and words that nothing writes can alias.
     - ``ltm_slice_tb +test=stale``: walkers off, words that miss 1 to 10 ticks
   * - Q12
     - Walkers and the sweep during the memory clear were not specified.
     - minor
     - Walker and sweep reads wait during the clear.
     - ``ltm_slice_tb +test=reset``: resets of every length with traffic
   * - Q13
     - A ``HIST_ADDR`` read had no stated time for the ticks and events that it reflects.
     - minor
     - A tick, or an event sampled less than ``W`` cycles before the write, that reaches the slice before the read completes may or may not be reflected.
     - ``ltm_slice_tb``: every ``HIST_ADDR`` read is checked between the bounds of the events in flight
   * - Q14
     - The idle quantile bound "within one walk (about 1,400 cycles)" could not be checked.
     - minor
     - Stated as 2,800 cycles, two walks of the bank with no traffic.
     - not tested at 2,800 cycles: the benches check quantile entries 4,000 cycles after the last change
   * - Q15
     - The documents did not say which release carries these rules.
     - minor
     - The rules are the design's, and the overflow ECO keeps them.
     - document change
   * - Q16
     - One hot word updated every clock, with a register read of another word of its macro.
     - none
     - Holds: from the fifth update the updates do not read the macro, and the read takes the free read port at once.
     - ``ltm_slice_tb +test=reads``
   * - Q17
     - A register read of the hot word itself.
     - none
     - Holds: the read takes the first history register, which holds the word written at that edge with its flag; the events it leaves out were sampled within ``W`` cycles.
     - ``ltm_slice_tb +test=reads``
   * - Q18
     - A walker write-back against updates of its word 2 edges before, and 2, 4 and 5 edges after its read.
     - none
     - Holds: the cancel window covers every write that could come before or with the write-back, and a halving flag survives.
     - ``ltm_slice_tb +test=refresh``
   * - Q19
     - Two writes on one macro write port.
     - none
     - Holds: an update or forced read issued at a read's cycle bars walker and sweep reads there, so their write-backs never meet an update write, and the path makes one read a cycle.
     - no check of its own: the write data of a port is the OR of the update's and the write-back's, so two writes would merge and fail the bench runs' exact word checks
   * - Q20
     - A read and a write of one address at one edge.
     - none
     - Holds: each pair has a rule (forwarded, cancelled, history register, a cycle's wait, or passed over by the sweep).
     - every bench run: the project's macro model returns X for such a read
   * - Q21
     - The read cost rule with two, three and four words in turn.
     - none
     - Holds: only three words in turn, or two in runs of four, read the macro in every cycle; the queue's backlog grows by one a forced slot.
     - ``ltm_slice_tb +test=reads``
   * - Q22
     - ``HIST_ADDR`` within 48 cycles in the worst case.
     - none
     - Holds with about 8 cycles to spare: 32 cycles of waiting, the slot, the loop and the register block.
     - every bench run checks the 48-cycle bound
   * - Q23
     - The walk arithmetic with at most 12 updates in a row on a macro.
     - none
     - Holds: 32 times 43 cycles, 512 waits of at most 12 and the table's waits come to 7,648 cycles.
     - derived, not measured
   * - Q24
     - A tick between two updates of a hot word, with register reads through the first history register.
     - none
     - Holds: every shift is the epoch less the source's own tag, so nothing decays twice.
     - ``make formal``; ``ltm_slice_tb +test=forward``
   * - Q25
     - The sweep under one hot word.
     - none
     - Holds: the other macro has no update, so the sweep reads it in 128 cycles and writes back every lagging word.
     - ``ltm_slice_tb +test=busy``
   * - Q26
     - ``QUANTILE`` within 8 cycles.
     - none
     - Holds: the second read path is not involved.
     - ``ltm_slice_tb +test=quantile``
   * - Q27
     - The memory clear and the halved flag.
     - none
     - Holds: the clear writes zero words, and a read in the first cycle after it waits.
     - ``ltm_slice_tb +test=overflow`` (ECO bench)
   * - Q28
     - An event against the forced slots in a backlog.
     - none
     - Holds: one register request is outstanding at a time, so no event meets two slots, and ``W`` covers it.
     - ``ltm_slice_tb +test=reads``
