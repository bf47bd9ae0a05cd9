Saguaro-LTM specification
=========================

Saguaro-LTM keeps a latency histogram for every queue of the switch and
reports the outliers. Each of the switch's eight pipelines has a slice
(``ltm_slice``) that takes up to four dequeue events a clock from its
traffic manager, counts each event's sojourn time into its queue's
histogram, keeps the p50, p90, p99 and p99.9 buckets of every queue, and
turns samples above a per-class threshold into 128-bit postcards. The top
(``ltm_top``) holds the register port, the time and decay distribution,
an 8:1 postcard arbiter along a central spine, and a packer onto a 512-bit
AXI4-Stream export. The ports and registers are given in the interface
document (*Saguaro-LTM interface*); this document describes how the
design is built.

The design is ASAP7 at 1.125 GHz (888 ps), eight copies of one hardened
slice and a top. The plan estimated 24,000 cells a slice and 10,000 at the
top; the first syntheses gave about 40,000 and 13,800 (see `Sizes`_).

Slice
-----

Each slice serves 128 queues. A queue's histogram has 32 buckets of 15
bits, four to a 64-bit word, so a queue has eight words. Queues are
interleaved over four banks by ``queue[1:0]``, and each bank holds its
256 words in two 1R1W 128x64 macros.

.. list-table:: Word layout
   :header-rows: 1

   * - bits
     - field
   * - 14:0, 29:15, 44:30, 59:45
     - counters 0 to 3 (bucket ``4w`` to ``4w+3``)
   * - 62:60
     - decay epoch tag
   * - 63
     - halved flag, set when an overflow halves the word (see `Overflow`_)

.. list-table:: Addressing an event
   :header-rows: 1

   * - item
     - value
   * - bank
     - ``queue[1:0]``
   * - word in bank (8 bits)
     - ``{queue[6:2], bucket[4:2]}``
   * - macro of the pair
     - ``bucket[2] ^ queue[2]``
   * - macro address (7 bits)
     - ``{queue[6:2], bucket[4:3]}``
   * - counter in word
     - ``bucket[1:0]``

Neighbouring buckets of a queue sit in different macros, and the choice
flips with ``queue[2]``. Short sojourns (below 1 us, buckets 0 to 3) all fall
in word 0, so without the flip every bank would read macro 0 in every cycle
at the peak rate and its walker would stop. With it, queues whose
``queue[2]`` differs use different macros for the same buckets.

Pipeline
~~~~~~~~

For an event sampled at edge ``e`` (stage 1):

.. list-table::
   :header-rows: 1

   * - edge
     - unit
     - register loaded
   * - e
     - ``ltm_event_in``
     - lane registers at the pins, with the slice's ``timestamp``
   * - e+1
     - ``ltm_event_in``
     - bucket, bank, word, counter, sample flag (sojourn above its class threshold)
   * - e+2
     - ``ltm_crossbar``, ``ltm_collision_queue``
     - entry written into the bank's collision queue
   * - e+3
     - ``ltm_bank``
     - issue register (queue head popped); read address to the macro
   * - e+4
     - ``ltm_bank``
     - macro captures the read
   * - e+5
     - ``ltm_bank``
     - read data register
   * - e+6
     - ``ltm_bank``
     - loop register: decayed, merged and incremented word
   * - e+7
     - ``ltm_bank``
     - write register
   * - e+8
     - ``ltm_bank``
     - macro captures the write

These are the times with an empty collision queue. A bank issues one
update a clock, so an event that waits behind others moves later by the
wait.

Bank loop
~~~~~~~~~

The loop register closes on itself in one cycle. The word comes either
from the read data register or from the newest in-flight result for the
same word, its counters are shifted right by ``(epoch - tag) mod 8``, the
tag is set to the epoch, and the selected counter is incremented. When the
increment would take that counter past 32,767, the word is halved first
(see `Overflow`_). A forced register read goes through the same loop with
an increment of zero.

An update's read is captured at edge ``r`` and its write at ``r+4``. A read
captured at ``r+4`` or earlier does not see that write, so an update must
take the result of each of the four updates issued before it when they hit
the same word. During an update's loop cycle those four results are in
the loop register, the write register and two history registers behind
it. The address compares are made one stage ahead, against the words that
will be in those four places. Three of them are registers already in the
stage ahead (the loop, write and first history register, which move on at
the next edge), so the read data register takes the newest match among
them or the macro's word there, and no second history register is kept.
Only the result in the loop register itself is selected inside the loop.
The shift amount (epoch less the source's tag) and the counter to
increment are registered in the same stage, so the loop itself is a 2:1
select, a shifter by a registered amount, an incrementer and the overflow
select.

One epoch value serves each update. The shift amount is the slice's epoch
at the edge that loads the read data register, less the source's tag. Each
bank keeps its own registered copy of the epoch, which keeps the
slice-wide wire out of the loop, and that copy is loaded at the same edge.
During the loop cycle the copy is the tag that the loop writes, and the
lag-zero term of the overflow test comes from the registered shift, so the
shift, the test and the written tag always agree. A tick that lands while
a word is in the loop therefore takes effect in the bank between two of
its updates. Every update whose read data register is loaded before the
slice's epoch changes is decayed, tested and tagged against the old epoch,
and every later update against the new one, which halves the earlier
results once more when it takes them. A bank applies its events in the
order in which they were sampled (see `Collision queues`_), so a tick falls
at one point in that order for all the words of the bank.

A read and a write of one address at one edge return X from the macro.
The issue stage therefore does not read when an update writes the same
address at that edge, and the forwarded result is used instead. A register or
walker read of a word that an update writes at that edge does not read the
macro either, and takes that result from the first history register a
cycle later. A register, walker or sweep read of a word that a walker or
sweep write-back writes at that edge waits a cycle. A pending walker write-back of a word is
cancelled when an update reads that word at the write-back edge, and the
update then reads normally.

The signed-off design kept at least 60 ps of setup slack in the loop at
the slow corner after routing. Those 60 ps were an allowance for the
overflow ECO, which the flow held by timing the loop register with 60 ps
more setup uncertainty than sign-off uses. After the ECO the allowance may
be spent, and the loop must keep a setup slack of at least 0 ps at the
slow corner, like every other path at sign-off. The ECO places its test
beside the shifter and takes its halving from the signed-off increment, so
that the loop gains one gate and a select, to spend as little of the
allowance as it can. ``make slice-timing`` reports the loop's slack on its own line, and
it is compared on the signed-off database and on the ECO's database. Flat
timing (``make flat-timing``) on the ECO's databases of both levels then
times the loop in all eight slice instances.

Overflow
~~~~~~~~

This is the rule after the overflow ECO. The signed-off release saturated
each counter at 32,767 and wrote bit 63 as 0.

Every update adds exactly one to one counter of its word. Events are never
merged: each bank issues one update a clock, and events of one word from
several lanes, in the same or different cycles, pass through the collision
queue and the forwarding path one at a time. An update would saturate its
counter when that counter, after the word is decayed to the current epoch,
is 32,767. All four counters of the word are then halved (shifted right by
one, rounding down), and after that the selected counter is incremented,
so the event is still counted. The selected counter becomes 16,384, every
other counter ``c`` becomes ``floor(c/2)``, and the word's halved flag (bit
63) is set. The order inside the loop is decay by ``(epoch - tag) mod 8``,
then the test and the halving, then the increment, and the tag is set to
the epoch as before. A forced register read has no increment and never
halves a word.

For example, take a word with counters 32,767, 1,201, 0 and 9 and a tag
equal to the epoch. An event in counter 0 leaves 16,384, 600, 0 and 4 with
the flag set. An event in counter 1 leaves 32,767, 1,202, 0 and 9, because
only the incremented counter is tested. If the same word were one tick
behind, the decay would first make its counters 16,383, 600, 0 and 4, and
an event in counter 0 would leave 16,384, 600, 0 and 4 without a halving.

Only a word without lag can hold 32,767 after its decay, and for such a
word the loop's source already is the decayed word. The test (the selected
counter's 15 bits all ones and a lag of zero) is therefore taken from the
two registers that the source selects, in parallel with the shifter. A
counter that halves without an increment of its own equals its decayed
value, which the signed-off design's saturating increment passes
unchanged, so its halved value is that increment's result shifted right by
one. The loop thereby keeps the signed-off shifter and incrementer and
gains, after the incrementer, the increment's choice between 16,384 and
the shifted value and a 2:1 select ahead of the loop register. (Without a halving the
saturating increment equals the plain one, since a counter of 32,767 that
is incremented always halves.) The flag travels with
the counters. The read data register takes it from the macro's word or the
forwarded result, the loop register sets it on a halving, and the write,
history, second read and write-back registers carry bit 63 unchanged. A
hot word updated every clock therefore sees the halved counters and the
flag of the update before it, and each update is tested on its own, so it
halves the word at most once.

The flag is sticky. Updates, decays, walker write-backs and forced register
reads keep it, and only the memory clear after a core reset, which writes
zero words, clears it. A register domain reset alone does not reach the
banks and leaves it set. Histogram words are not writable over the
register port, so no register write clears it. Once a write of a word
carries the flag, every later write of that word carries it until the
clear, because a walker's write-back is cancelled whenever an update could
have written the word after the walker's read (see `Walkers and refresh`_).
A register read shows the flag in bit 31 of ``HIST_DATA0``, taken from the
same register as the counters that it returns (see *Saguaro-LTM
interface*, Overflow).

Only a counted event can halve a word. Events dropped at a full collision
queue, and events that arrive while ``CTRL.hist_en`` is clear, never reach
a bank, so they neither halve a word nor set its flag.

Walkers and the quantile table use the counters as they are. After a
halving, the quantiles of the queue are computed from the halved word, in
which the events counted before the halving weigh half against the
queue's other words and later events weigh in full. A halving between a walker's two passes over a queue lowers
the sums of the second pass below the ``N`` of the first, so a percentile
that the second pass no longer reaches is written as 31, as for any other
change between the passes. The queue's ``QUANTILE`` entry and the p99 that
its postcards carry keep that value until the walker's next pass. Software
can read the flag to find halved words. Postcards are unchanged otherwise.

The frozen release never held bit 63 in a register. Its bank carried 63
bits and wrote a constant 0 to the macro, and bit 31 of ``HIST_DATA0`` was
a constant 0, so the signed-off netlist has no flip-flop for either. The
ECO adds seven flip-flops a bank for the flag (read data, loop, write,
history, second read data, second read result and write-back registers)
and one for bit 31 of ``HIST_DATA0``, 29 a slice, beside the overflow test,
the halved counters and the final select. The new flip-flops are scan
flip-flops and must be stitched into the slice's eight chains, and every
added or changed cell counts against the ECO's limit of 3% of the slice's
instances. The ECO is judged by its instance count report, which gives
that share, by sign-off's equivalence check of the ECO netlist against the
patched RTL in the ECO configuration, by the scan shift check through
every chain of the ECO netlist, and by the four-state reset check on the
patched RTL.

Walkers and refresh
~~~~~~~~~~~~~~~~~~~

Each bank has a second read path, used by its walker and by register
reads of histogram words, in that order of priority, and by the bank's
refresh sweep after them. A register read may read a macro of the pair in
any cycle in which no update reads that macro. An update whose word the
update issued four cycles before it writes at the read edge does not read
the macro (see `Bank loop`_), so one hot word updated every clock leaves
its macro's read port free. A walker read may read a macro only in a cycle in which no
update is issued to it, whether or not the update's read is dropped,
because its write-back needs the macro's write port four edges later. The
data register is loaded one cycle after the read, and one cycle later the
decayed word (tag set to the epoch) is in a second register and is handed
to the walker or to the register block.

When the word's tag lagged, the walker's read also writes the decayed word
back. The write goes in four edges after the read, when the macro's write
port is free: updates write four edges after their issue, and no update
was issued to this macro at the walker's read. The write-back is
cancelled when an update of the same word was in flight at the walker's
read (issued in the three cycles before it) or reads that word at the
write-back edge. Updates that read the word between the two edges write
later, with their own decayed result, so nothing is lost. A cancelled
write-back is tried again on the next pass.

A forced register read is issued into the loop like an update and counts
as one for every rule of this section, also when its own read is dropped.
Walker and sweep reads wait in its cycle, it cancels a write-back of its
word when it is in flight at the walker's read or reads the word at the
write-back edge, and it writes its own decayed word, with the flag that it
read, four edges after its read.

A register read of a histogram word goes ahead of the walker on the second
read path. When it is served there, and when it instead takes the next
update slot ahead of the collision queue head, is stated once, in the
interface document (*Saguaro-LTM interface*, Slice registers). A read that
takes the slot goes through the
loop as a zero increment (which also writes the word back), and the loop
result is returned. At one event per bank per clock that slot adds one
entry of backlog to the bank's collision queue, which stays while the rate
lasts. The queue holds one entry at that rate, so the first
``COLLISION_DEPTH`` - 1 such reads cost nothing and every later one costs
one event, counted in ``COLLISION_DROPS``. Every other register read costs
no event.

A walker has no such fallback. Traffic that issues an update to one macro
of a bank in every cycle, such as one hot queue with short sojourns, stops
that bank's walker at its next word on that macro until the traffic eases.
Its quantile entries then keep their last values and ``WALK_OVERDUE``
counts the ticks. While the walker waits, the bank reads the other
macro's words in address order, one in each cycle in which no update is
issued to that macro, and writes back each word whose tag lagged as after
a walker read (the refresh sweep). A sweep read that meets a write of its
word at that edge passes over the word, which that write makes current.
Only words of the macro that takes an update in every cycle are then not
written back, and those that nothing writes for eight ticks alias. Walker and
sweep reads wait during the memory clear after reset. The
overflow ECO keeps every rule of this section and only carries bit 63
through the second read path.

A walker walks queues ``4j + bank`` for ``j`` = 0 to 31. For each queue it
reads the eight words twice: the first pass sums the 32 decayed counters
into ``N`` (20 bits), and the second accumulates them in bucket order and
records, for each ``p`` of 500, 900, 990 and 999, the first bucket where
``1000 * cumulative >= p * N``. ``p * N`` is formed after the first pass
with shifts and adds. The walker then writes the queue's entry to the
quantile table. With no traffic a pass of one queue takes about 43 cycles,
so a bank is walked in about 1,400 cycles.

Each walker raises a flag when it finishes a pass over its 32 queues. At
every decay tick, each bank whose flag is clear adds one to
``WALK_OVERDUE``, and every flag is then cleared.

Collision queues
~~~~~~~~~~~~~~~~

Each bank has a queue of ``COLLISION_DEPTH`` entries of word and counter.
It takes up to four writes a clock in lane order and gives the head to the
bank, which pops one a clock. A pop frees its entry for writes at the same
edge. Writes beyond the free space are dropped, from the highest lane
down, and counted. The depth was set from cell
counts at the first synthesis (see `Sizes`_).

Under the sustained workload, exactly one event per bank per clock, the
slice updates four words a clock. An entry can be popped at the edge after
the one that writes it, so at one event per bank per clock each queue
holds one entry. With queue numbers drawn at random the arrivals at a bank
are binomial against one service a clock, and some events are dropped;
that case is measured apart as the imbalance case.

Quantile table and postcards
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ltm_quantile_table`` holds the single-port 128x64 macro with one entry
per queue (p50, p90, p99, p99.9 and valid), written by the walkers and read
by the register block. A register read has priority over a walker write,
and a walker waits for its write to be taken, so a register read completes
within a few cycles. The table also keeps each queue's p99 in a 128 x 5
flip-flop copy, written with the table and read by the postcard unit.
Postcards therefore never use the macro's port, and the table cannot slow
them.

``ltm_postcard`` picks one sample a clock (round robin over the lanes),
reads the p99 copy, builds the postcard and puts it into a four-entry FIFO
whose head is the ``pc_*`` register. The stages are: sample flag (e+1),
pick (e+2), postcard built (e+3), ``pc_*`` register (e+4). With an empty
FIFO a postcard reaches ``pc_*`` in that cycle.

Reset and memory clear
~~~~~~~~~~~~~~~~~~~~~~

The slice's ``rst_n`` is synchronous. After it ends, the slice clears all
nine macros in parallel, one address a cycle for 128 cycles, with zero
words (counters, tag and halved flag), and resets the epoch and the p99
copy. During the
clear, events are ignored, and writes to ``HIST_ADDR`` and reads of
``QUANTILE`` wait until it ends. Other registers answer, so
``STATUS.init_busy`` can be polled.

Top
---

.. list-table::
   :header-rows: 1

   * - unit
     - work
   * - ``ltm_reg_port``
     - four-phase handshake on ``reg_clk``, synchronizers both ways, and the core side that issues one request at a time on the register bus
   * - ``ltm_top_regs``
     - decay interval, export enable, arbiter mask, export counters
   * - ``ltm_time_dist``
     - registers ``timestamp`` and makes ``decay_tick`` from ``DECAY_INTERVAL``
   * - ``ltm_station`` (4)
     - one per column on the spine: merges its two slices into the postcard chain, and pipelines the register bus, time, tick and reset
   * - ``ltm_packer``
     - packs postcards into 512-bit beats and holds the export register

Postcard chain
~~~~~~~~~~~~~~

Station ``c`` serves slices ``c`` (south) and ``c+4`` (north) and the chain
from station ``c-1``; station 3 feeds the packer. Every hop is a valid and
ready stage with a registered ready. A hop holds two postcards, the
sender's output register and one skid entry at the receiver, which is
enough at one postcard a clock because the receiver lowers its ready as
soon as the skid entry fills. A hop adds one cycle.

Each hop carries, beside the postcard, a registered count of the slices
behind it that have a postcard waiting and are enabled in ``ARB_MASK``. A station grants its chain input up
to that many postcards (at least one while it holds a postcard) and each of
its own slices one, in turn, skipping inputs with nothing to send. Any set
of busy slices then gets an equal share of the export.

Latency without contention, for slice ``c`` or ``c+4``: five slice stages,
``4 - c`` stations, the packer and the export register, so 11 cycles for
column 0 (the westmost) and 8 for column 3. Two cycles of the limit of 13
remain for timing fixes.

Register bus
~~~~~~~~~~~~

The core side of ``ltm_reg_port`` sends one request at a time. Its
handshake registers (request synchronizer, acknowledge, read data and
error) are reset by ``reg_rst_n`` synchronized into ``clk``. A separate
busy register, which only the core reset clears, tracks the access on the
bus. When ``reg_rst_n`` alone hits while an access is on the bus, the busy
register keeps it, its response is discarded when it arrives, and a new
access is not sent until then. When the core reset hits while an access
is on the bus, the stations and slices lose it, and the handshake side
completes it with ``reg_error`` once the core reset has ended. Along the
spine the request carries the slice number (3 bits), write, the 8-bit
slice address and 32 bits of write data, and the response returns 32 bits
of read data, an error bit and a valid strobe: 79 wires. Each station
registers the request westward and the response eastward, and raises
``rb_valid`` only at the addressed slice.

Time and decay
~~~~~~~~~~~~~~

``ltm_time_dist`` registers ``timestamp`` and counts cycles for
``decay_tick``. Both pass through the stations with one register a hop,
and station ``c`` adds ``c`` delay registers on its own slices' tap, so
every slice sees them four registers after the head. With the head's own
register, a slice samples the timestamp that the port had five cycles
earlier (``TS_DELAY`` = 5). The slice reset takes the same path, so every
slice leaves reset on the same edge. ``ARB_MASK`` travels with them.

Clocks and resets
-----------------

``clk`` (888 ps) and ``reg_clk`` (5 ns, asynchronous) are the only clocks.
The only crossings are the register port handshake (two-flop
synchronizers on request and acknowledge, data held stable by the
handshake) and the two reset synchronizers.

``rst_n`` is synchronized into ``clk`` and piped to the slices through the
stations. ``reg_rst_n`` is synchronized into ``reg_clk`` and separately into
``clk``, where it resets the core-side handshake registers of the register
port. The core reset does not touch them, so an acknowledge already given
is never cut short. ASAP7's scan flip-flops have no asynchronous reset, so
every reset is used synchronously after its synchronizer.

Clock gates (``ltm_clock_gate``, the kit's integrated clock gate) cover the
banks, the walkers, the postcard unit and the register blocks. Every gate
is open while its block's reset is asserted, and in scan shift.

Scan
~~~~

Full scan with the kit's SDFH flip-flops: eight chains per slice and four
at the top, one of them for the ``reg_clk`` domain. Chains are stitched by
placement. No chain ends on a synchronizer's first stage.

Floorplan
---------

Slice
~~~~~

The slice is a 2:1 rectangle sized for 52% starting utilization, with the
event edge south and the spine edge north (slice coordinates). The eight
1R1W macros (8.36 x 33.6 um) stand in one row across the middle, a pair per
bank, banks west to east. The row sits 5.9 um south of the core's centre
line, so that 12 um stay between it and the quantile table for the north
band's east-west wiring. The left macro of a pair is mirrored (MY) and
the right one unmirrored, so both pin edges face an 18 um channel that
holds the bank's loop. The south band holds the lane registers, bucket
logic, crossbar and collision queues, next to the ``ev_*`` pins. The north
band holds the quantile table macro (16.72 x 21.6 um) in the centre, the
walkers, postcard unit and registers, and the ``pc_*``, ``rb_*``,
``timestamp``, ``decay_tick`` and clock pins. One third of the M6 tracks
is blocked in horizontal bands for the switch's pipe-to-pipe buses, and
the slice's M6 power straps stay out of those bands.

Top
~~~

Slices 0 to 3 form the south row (R0) and 4 to 7 the north row (MX), columns
west to east, so each column's two postcard edges face each other across a
12 um spine. Channels between columns and margins to the die edge are at
most 12 um. A head region east of the last column holds the packer,
register port, time distribution and top registers, beside the east-edge
pins for ``exp_*``, ``reg_*``, ``timestamp``, the clocks, resets and
``scan_en``. Each slice's ``ev_*`` and scan pins face the die edge beside it.

Budgets
-------

Slice ports
~~~~~~~~~~~

Every slice port except ``slice_id``, ``pc_ready`` and scan is registered
inside the slice and at its partner in the top. ``pc_ready`` comes from a
station register and steers the slice's FIFO head directly. The period is shared between the two
levels, and the slice gets the larger part for inputs, since its pin to
register paths are short.

.. list-table::
   :header-rows: 1

   * - slice port
     - budget in ``func``
     - top's share
   * - ``ev_*``
     - input delay 450 ps
     - 356 ps outside plus 94 ps for the top's buffers and wire
   * - ``timestamp``, ``decay_tick``, ``rb_valid``, ``rb_write``, ``rb_addr``, ``rb_wdata``, ``pc_ready``, ``rst_n``
     - input delay 450 ps
     - station register to slice pin
   * - ``pc_valid``, ``pc_data``, ``rb_rvalid``, ``rb_rdata``, ``rb_rerror``
     - output delay 450 ps
     - slice pin to station register, less setup and uncertainty

Port budgets count from the mean clock arrival at the registers on the
port paths, as sign-off measures them, so the tree's insertion delay
cancels. The tree must instead keep those registers within 30 ps (5% of the
period, ASAP7's window) of their mean. The export registers sit in the head
region at the east edge, beside the clock pin, so the top's tree gives the
head an early branch and balances the slices' internal registers to it.
The export budget then leaves 888 - 489 - 27 = 372 ps from the mean clock
arrival to ``exp_*``.

The slice budgets have a minimum of 0 ps on every port, so the slice's hold
checks assume no delay outside, and the top's hold checks assume the
slice's own clock-to-output from its timing view.

IR drop
~~~~~~~

The 3% static drop is shared as 1% inside the slice and 2% in the top.
Each slice draws about 21.5 mW of macro power (2.5 mW per 1R1W macro, 1.5
mW for the quantile table) and an estimated 15 mW of logic.

Measured at the sustained workload's power (97.8 mW a slice, 796.8 mW in
all), the slice's own drop is 0.77% (run slice-D with its clock pin
repair) and the top's is 1.64% on VDD and 1.73% on VSS (the second
sign-off run of run top-H), 2.49% together. The top's grid, which the
record *Top power grid* designs from the measured current density of about
5 W/mm2, has M7 straps every 87 tracks over the slices with one strap of
each rail beside each slice's centre, and M8 and M9 straps 1.6 um wide
every 5.4 um, fed by the chip at its M9 pins (integration notes, Supply).

Power
~~~~~

The plan estimated 36.5 mW a slice in the sustained workload, the macro
figures above and 15 mW of logic, and about 300 mW for the top. Sign-off of
run slice-D with its clock pin repair (commit ``c704376``) measured 97.8 mW a
slice at the typical corner with extracted parasitics, and the top's run H
measured 796.8 mW, which is eight slices and 14.4 mW of the top's own logic.
The static drop inside the slice was judged at the measured power and is
0.77%.

.. list-table:: Slice power in the sustained workload, run slice-D with its clock pin repair (mW)
   :header-rows: 1

   * - part
     - plan
     - measured
   * - macros, by their Liberty models
     - 21.5
     - 52.9
   * - macro figures of the limits, added by sign-off
     - none
     - 21.5
   * - clock tree and clock gates
     - 15 for all logic
     - 8.5
   * - flip-flops
     -
     - 9.0
   * - other logic
     -
     - 5.9
   * - total
     - 36.5
     - 97.8

Most of the difference is in the macros. The register file and SRAM
models charge 1.345 pJ for every clock edge on each clock pin, whether or
not the port is enabled, and every macro pin is clocked in every cycle, so
a register file draws 6.2 mW and the quantile table 3.2 mW. Sign-off then
adds the 2.5 mW and 1.5 mW that the IR budget takes for each macro on top
of that model power. The macro figures rest on the abstract fakeram
models and are estimates.

The logic draws 23.4 mW, 1.6 times the estimate, and most of it is clock.
The tree, built of ``BUFx24`` buffers, draws 8.5 mW, and the flip-flops'
clock pins about 7.3 mW of the 9.0 mW sequential power. In this workload
six of the nine clock gates (the four banks, the walkers and the event
counters) are open in every cycle, and 751 flip-flops have no gate, so on
average only 21% of the flip-flop clock pins are held off. Leakage is
1.2 mW, 94% of it in the macros. The record *Slice power in the sustained
workload* gives the power by unit and gate, and the changes that would
remove about 31 mW a slice.

Sizes
-----

The slice's first synthesis gave 39,270 cells at a collision queue depth
of 4, 40,374 at 8 and 41,901 at 16, so the depth is 4, the one nearest the
plan's estimate of 24,000. The queues move the size little, and most of the
slice is the 6,500 to 6,800 flip-flops of the bank pipelines, the walkers,
the p99 copy and the register block. The run records give the counts and
the rate under bank imbalance at each depth.

The outline is sized from the synthesized netlist, with every flip-flop
counted at its scan flip-flop's area: 5,593 um2 of cells and 2,608 um2 of
macros at 52% give a core of 177.066 x 89.1 um and a die of 179.226 x
91.26 um (1.96:1), with a 1.08 um margin all round. The top's die is then
764.532 x 202.5 um, with 4.5 um channels between the slice columns, an
11.9 um spine and a 30 um head region. The top's own logic synthesized to
13,779 cells.
