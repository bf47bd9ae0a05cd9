Saguaro-LTM interface
=====================

This document gives what is seen at the ports and registers of ``ltm_top``
and ``ltm_slice``, in enough detail to write a testbench from it. Cycle
numbers count rising edges of ``clk`` unless a ``reg_clk`` edge is named.
"Cycle *n*" is the clock period that ends with edge *n*. An input driven in
cycle *n* is sampled at edge *n*, and an output "in cycle *n*" is valid from
just after edge *n-1* to edge *n*.

Top ports
---------

Lane ``l`` of pipe ``p`` is bit group ``4p+l`` of every event bus. Pipe
``p`` is served by slice ``p``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 888 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - register port clock, 5 ns, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register domain reset, active low
   * - ``ev_valid``
     - in
     - 32
     - clk
     - one event on the lane in this cycle
   * - ``ev_queue``
     - in
     - 224
     - clk
     - 7-bit queue number per lane
   * - ``ev_class``
     - in
     - 96
     - clk
     - 3-bit traffic class per lane
   * - ``ev_port``
     - in
     - 192
     - clk
     - 6-bit egress port per lane
   * - ``ev_sojourn``
     - in
     - 768
     - clk
     - 24-bit sojourn time in ns per lane
   * - ``timestamp``
     - in
     - 48
     - clk
     - switch time, carried into postcards
   * - ``exp_tvalid``
     - out
     - 1
     - clk
     - AXI4-Stream valid
   * - ``exp_tdata``
     - out
     - 512
     - clk
     - four 128-bit postcard lanes
   * - ``exp_tkeep``
     - out
     - 64
     - clk
     - byte enables, 16 bits per postcard lane
   * - ``exp_tlast``
     - out
     - 1
     - clk
     - high on every beat
   * - ``exp_tready``
     - in
     - 1
     - clk
     - AXI4-Stream ready
   * - ``reg_req``
     - in
     - 1
     - reg_clk
     - four-phase request
   * - ``reg_write``
     - in
     - 1
     - reg_clk
     - 1 for a write, held with ``reg_req``
   * - ``reg_addr``
     - in
     - 16
     - reg_clk
     - word address, held with ``reg_req``
   * - ``reg_wdata``
     - in
     - 32
     - reg_clk
     - write data, held with ``reg_req``
   * - ``reg_ack``
     - out
     - 1
     - reg_clk
     - four-phase acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - reg_clk
     - read data, valid while ``reg_ack`` is high
   * - ``reg_error``
     - out
     - 1
     - reg_clk
     - access refused, valid while ``reg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``scan_in``
     - in
     - 68
     -
     - chain inputs, bits ``8k+7:8k`` slice ``k``, ``67:64`` top
   * - ``scan_out``
     - out
     - 68
     -
     - chain outputs, same order

Slice ports
-----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from the top's reset pipeline
   * - ``slice_id``
     - in
     - 3
     - static slice number, written into postcards
   * - ``ev_valid``, ``ev_queue``, ``ev_class``, ``ev_port``, ``ev_sojourn``
     - in
     - 4, 28, 12, 24, 96
     - four event lanes, same layout as at the top
   * - ``timestamp``
     - in
     - 48
     - time from the top's distribution
   * - ``decay_tick``
     - in
     - 1
     - one-cycle pulse, at least 8,192 cycles apart, advances the decay epoch
   * - ``pc_valid``, ``pc_data``
     - out
     - 1, 128
     - postcard, valid and ready handshake
   * - ``pc_ready``
     - in
     - 1
     - registered ready from the station
   * - ``rb_valid``
     - in
     - 1
     - register request strobe, one cycle
   * - ``rb_write``, ``rb_addr``, ``rb_wdata``
     - in
     - 1, 8, 32
     - request, valid with ``rb_valid``
   * - ``rb_rvalid``
     - out
     - 1
     - response strobe, one cycle, for reads and writes
   * - ``rb_rdata``, ``rb_rerror``
     - out
     - 32, 1
     - response, valid with ``rb_rvalid`` and zero otherwise
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - eight scan chains

The top never has more than one register request outstanding, and the
slice answers each request with exactly one ``rb_rvalid`` pulse.

Events
------

An event on a lane with ``ev_valid`` high is sampled at the edge that ends
its cycle. There is no ready: the slice takes every event.

The sojourn time maps to a bucket on a half-octave scale from 256 ns.
With ``m`` the index of the highest set bit of the sojourn:

* sojourn below 256 (``m < 8``): bucket 0
* otherwise: bucket ``2*(m-8) + bit(m-1)``

.. list-table:: Bucket examples
   :header-rows: 1

   * - sojourn (ns)
     - bucket
   * - 0 to 383
     - 0
   * - 384 to 511
     - 1
   * - 512 to 767
     - 2
   * - 768 to 1023
     - 3
   * - 8,388,608 to 12,582,911
     - 30
   * - 12,582,912 to 16,777,215
     - 31

Each accepted event adds one to counter ``bucket`` of its queue's
histogram, unless histograms are disabled (``CTRL.hist_en``) or the
event's bank queue is full (it is then counted in ``COLLISION_DROPS``).
Events are ignored, and not counted, while the slice is in reset and while
its memories are being cleared after reset (``STATUS.init_busy``).

Histograms and decay
--------------------

Every queue has 32 counters of 15 bits. An event that finds its counter
at 32,767 first halves the four counters of its word and is then counted
(see `Overflow`_). A decay tick halves every counter of every queue,
rounding down. The memories apply the halving lazily, when a word is next
read, so a decay tick costs no cycles. While every word is written by an
update, a walker or sweep write-back or a forced register read at least
once in every seven decay ticks (see `Aliasing`_), each counter holds exactly the
value that these rules give: its events, halved at every decay tick and
at every overflow of its word since they were counted.

An event and a decay tick that reach the slice within ``W`` = 8 +
``COLLISION_DEPTH`` cycles of each other (12 at the chosen depth of 4) are
ordered freely: the event's count may or may not be halved by that tick.
The word then ends as if the event came either before or after the tick,
and that choice also decides whether the event overflows its counter.
An event sampled more than ``W`` cycles before a tick is halved by it, and
one sampled more than ``W`` cycles after is not.

The choice is not free for each event on its own. Each bank (``queue[1:0]``)
applies its events one at a time in the order in which they were sampled
(see Collisions below), and a tick takes effect at one point in that
order. The bank's events before that point are halved by the tick and the
events after it are not, so when an event is halved by a tick, so is every
event of its bank sampled before it. For example, take events A and B of
one word, A sampled two cycles before B, and a tick between them. The word
may end with both halved, with A halved and B not, or with neither
halved, but never with B halved and A not.

Collisions: two updates of the same word from any lanes, in the same or
different cycles, are both counted. They are applied one at a time, in the
order in which their events were sampled, and events of one cycle from
lane 0 up. The order changes the result only when one of them overflows
its counter (see `Overflow`_). An update and a
register or walker read of the same word in the same cycle: the read
returns the word either with or without that update, the order is free,
and no update is lost. Bit 31 of ``HIST_DATA0`` always belongs to the same
version of the word as the four counters read with it.

The register port reads a histogram word through ``HIST_ADDR`` and
``HIST_DATA0/1``. The read gives the word as halved to the current epoch,
and includes every event sampled at least ``W`` cycles before the write to
``HIST_ADDR`` reached the slice.

Overflow
--------

This is the behaviour after the overflow ECO. The signed-off release
saturated every counter at 32,767 and always read bit 31 of ``HIST_DATA0``
as 0.

Each accepted event adds exactly one to one counter. An event overflows
its counter when that counter, halved to the current epoch, is already
32,767. The slice then halves all four counters of the event's word
(buckets ``4w`` to ``4w+3`` of the queue, rounding down) and adds the
event after that, so the event's counter becomes 16,384 and every other
counter ``c`` of the word becomes ``floor(c/2)``. The word's halved flag is
set at the same time. The decay to the current epoch comes first, so a
word that is behind the epoch is decayed before it is tested.

Only a counted event can halve a word. A register read never halves it,
not even when a counter holds 32,767 and the read goes through the bank's
update loop. An event that is not counted (histograms disabled, bank queue
full, slice in reset or clearing its memories) never halves a word or sets
its flag.

.. list-table:: Overflow examples, counters 0 to 3 of one word
   :header-rows: 1

   * - word before
     - event or access
     - word after
   * - 32,767, 1,201, 0, 9, flag 0
     - event in counter 0
     - 16,384, 600, 0, 4, flag 1
   * - 32,767, 1,201, 0, 9, flag 0
     - event in counter 1
     - 32,767, 1,202, 0, 9, flag 0
   * - 32,767, 1,201, 0, 9, flag 0, one decay tick behind
     - event in counter 0
     - 16,384, 600, 0, 4, flag 0 (decayed to 16,383 first)
   * - 32,767, 1,201, 0, 9, flag 0
     - register read
     - 32,767, 1,201, 0, 9, flag 0
   * - 16,384, 600, 0, 4, flag 1
     - decay tick, then event in counter 2
     - 8,192, 300, 1, 2, flag 1

Every event is tested on its own and halves its word at most once, also
when several events of one word arrive together. Four events in counter 0
of a word that holds 32,766 there, on lanes 0 to 3 of one cycle, leave
32,767, then 16,384 with the halving, then 16,385 and 16,386.

The flag shows in bit 31 of ``HIST_DATA0``. It stays set through later
events, decay ticks, walker write-backs, register reads and a register
domain reset alone, and only the memory clear after a core reset clears
it. Histogram words are not writable, so no register write clears it. A
set flag tells software only that the word's four counters were halved at
least once since the clear. The events counted before the last halving
weigh half or less against the queue's other words, while events after it
count at full weight, so the flag does not say how much of a counter is
scaled.

Quantiles
---------

A background walker in each bank reads the eight words of each of its 32
queues twice. The first pass sums the queue's 32 counters (``N``). The
second pass finds, for each of ``p`` = 500, 900, 990 and 999, the smallest
bucket ``b`` for which ``1000 * (counter 0 + ... + counter b) >= p * N``.
These four buckets are written to the queue's entry in the quantile table,
with ``valid`` set when ``N`` is non-zero. With ``N`` zero all four buckets
are 0 and ``valid`` is 0. If updates, an overflow or a decay tick change
the queue between the two passes, a percentile that the second pass does
not reach is written as 31. The ``QUANTILE`` entry and the p99 in the
queue's postcards keep that value until the next walk corrects it. The
walker uses the counters as they are, so the events counted in a word
before its halving weigh half in the queue's quantiles. When the slice is
idle, every entry matches the histogram within 2,800 cycles, two walks of
the bank with no traffic (see the specification).

A copy of each queue's p99 bucket is kept in flip-flops and written
together with the table. Postcards read this copy, so postcards never wait
for the table.

Aliasing
--------

A word keeps its last decay epoch in a 3-bit tag, so a word that nothing
writes for eight decay ticks or more looks fresh again and loses those
halvings. Register reads do not write. The walkers write every word whose tag lags back through the
idle write port of its macro. A walk of a bank takes about 1,400 cycles
without traffic, so at the minimum decay interval of 8,192 cycles every
word is written back once in each tick interval, soon after the tick.
Under traffic each of a walk's 512 reads also waits for a cycle in which
no update is issued to its macro, and for each histogram register read of
the bank ahead of it. A walk therefore ends within 8,192 cycles while no
macro of a bank takes updates for more than 12 cycles in a row and the
bank serves at most 40 histogram register reads during the walk, as under
the sustained workload with events spread over both macros. With
``CTRL.walk_en`` clear neither the walker nor the bank's sweep reads, so
``WALK_OVERDUE`` counts every tick and words that nothing writes can
alias.

Traffic that issues to one macro of a bank in every cycle (one hot queue
with sojourns below 1 us, for example) stops that bank's walker at its
next word on that macro, and ``WALK_OVERDUE`` then counts each tick at
which a bank's walker has not finished a pass since the previous tick.
That macro has no idle write port, so its words are not written back, and
one that nothing updates for eight ticks in a row can alias. The bank
refreshes the other macro without the walker.

Postcards
---------

An event is a sample when ``CTRL.postcard_en`` is set and its sojourn is
strictly greater than ``THRESHOLD[class]``. Each cycle the slice takes at
most one sample into a postcard. Among the samples of one cycle it picks
the first lane at or after a rotating pointer, and the pointer then moves
to the lane after the picked one. The pointer is at lane 0 after reset.
Every other sample of that cycle adds one to ``PICK_DROPS`` and to the
postcard's drop field.

A picked sample enters a four-entry postcard FIFO whose head is the
``pc_*`` register. A picked sample whose event was sampled at edge ``e`` is
dropped when the FIFO holds four postcards at the start of the cycle that
ends with edge ``e+4``, at which the picked sample would enter the FIFO,
even if the head leaves in that cycle. The dropped sample counts in
``FIFO_DROPS`` and in the next postcard's drop field.

.. list-table:: Postcard, 128 bits
   :header-rows: 1

   * - bits
     - field
   * - 127:125
     - slice number
   * - 124:118
     - queue
   * - 117:115
     - class
   * - 114:109
     - port
   * - 108:85
     - sojourn
   * - 84:37
     - timestamp at the slice when the event was sampled
   * - 36:32
     - p99 bucket of the queue, from the quantile copy
   * - 31:27
     - bucket of this sample
   * - 26:11
     - sequence number of the slice's postcards, from 0 after reset, wrapping
   * - 10:0
     - samples dropped since the previous postcard, saturating at 2,047

The sequence number counts postcards that entered the FIFO, so a FIFO
drop shows as a gap only in the drop field.

The timestamp field holds the value that the top's ``timestamp`` port had
``TS_DELAY`` = 5 cycles before the edge that sampled the event, the same
for every slice.

Latency
-------

With ``exp_tready`` high and no other traffic, a postcard appears on the
export port in cycle ``e + L`` for an event sampled at edge ``e``, with
``L`` = 11 for slices 0 and 4, 10 for slices 1 and 5, 9 for slices 2 and
6, and 8 for slices 3 and 7. A burst of postcards from one slice on
consecutive cycles keeps the same latency for every postcard. The limit
is 13.

Export
------

Postcards from the eight slices are merged by four stations and packed
into 512-bit beats. Postcard ``i`` of a beat is in ``exp_tdata[128i+127:128i]``
and ``exp_tkeep[16i+15:16i]`` is all ones; unused lanes have zero data and
zero keep. Lanes fill from 0 upwards. A beat leaves as soon as the export
register is free, so beats carry one postcard while ``exp_tready`` is high
and up to four while it is low. ``exp_tlast`` is high on every beat. A beat
that is presented stays unchanged until it is taken (``exp_tvalid`` and
``exp_tready`` high at one edge).

Postcards from one slice leave in the order the slice made them. The
order between slices is free, but the arbiter shares the export equally
among the slices that have postcards waiting. Over any window in which a
set of ``k`` slices has postcards waiting in every cycle, the numbers of
lanes that any two of them get differ by at most one.
``ARB_MASK`` holds back the postcards of a slice whose bit is 0, which then
fill its FIFO and drop. A masked slice is not counted among the ``k``
busy slices. With ``exp_tready`` high and ``ARB_MASK`` unchanged, only this
sharing rule bounds how long a postcard waits, and no bound in cycles is
given.

Register port
-------------

A four-phase handshake on ``reg_clk``. The manager raises ``reg_req`` with
``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, and holds them until
``reg_ack`` rises. ``reg_rdata`` and ``reg_error`` are valid while
``reg_ack`` is high. A write's response has read data 0 on ``reg_rdata``,
and on ``rb_rdata`` at the slice. The manager then lowers ``reg_req``, and
the port lowers ``reg_ack``. A new request may start once ``reg_ack`` is
low. A write with ``reg_error`` high had no effect.

.. list-table:: Address map (32-bit words)
   :header-rows: 1

   * - ``reg_addr``
     - target
   * - ``0x0000`` to ``0x07FF``
     - slice ``reg_addr[10:8]``, slice register ``reg_addr[7:0]``
   * - ``0x8000`` to ``0x80FF``
     - top registers
   * - others
     - ``reg_error``, read data 0

``reg_error`` is set in three cases. An access to an address with no
register in it, and a write to a read-only register, complete with
``reg_error`` and have no effect. An access that a core reset cut off
completes with ``reg_error`` after the reset, and its effect is unknown.
Read data is 0 whenever ``reg_error`` is set.

Top registers (``0x80xx``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - contents
   * - 0x00
     - ``TOP_ID``
     - RO
     - 0x4C544D01
     - identifier and version
   * - 0x01
     - ``DECAY_INTERVAL``
     - RW
     - 0
     - bits 31:0, cycles between decay ticks. 0 stops decay, and values 1 to 8,191 act as 8,192.
   * - 0x02
     - ``EXPORT_CTRL``
     - RW
     - 1
     - bit 0: export enable; with it clear no new beat is presented, and a beat already presented stays until it is taken
   * - 0x03
     - ``ARB_MASK``
     - RW
     - 0xFF
     - bit ``k``: slice ``k`` may send postcards
   * - 0x04
     - ``EXPORT_POSTCARDS``
     - RW1C
     - 0
     - postcards exported
   * - 0x05
     - ``EXPORT_BEATS``
     - RW1C
     - 0
     - beats exported
   * - 0x06
     - ``EXPORT_STALLS``
     - RW1C
     - 0
     - cycles with ``exp_tvalid`` high and ``exp_tready`` low

Slice registers (``0x0k00 + offset``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - contents
   * - 0x00
     - ``SLICE_ID``
     - RO
     - ``slice_id``
     - bits 2:0
   * - 0x01
     - ``CTRL``
     - RW
     - 0x7
     - bit 0 ``hist_en``, bit 1 ``postcard_en``, bit 2 ``walk_en``. With ``walk_en`` clear the walkers stop, keep their place and the ``QUANTILE`` entries, and go on when it is set.
   * - 0x02
     - ``STATUS``
     - RO
     - 1
     - bit 0 ``init_busy``: memories being cleared; bit 1 ``walk_done``: every bank has finished a pass since reset
   * - 0x04
     - ``HIST_ADDR``
     - RW
     - 0
     - bits 9:0 = {queue, word}; a write reads that word into ``HIST_DATA0/1``
   * - 0x05
     - ``HIST_DATA0``
     - RO
     - 0
     - bits 14:0 counter 0, bits 30:16 counter 1, bit 31 halved flag of the word read, bit 15 reads 0
   * - 0x06
     - ``HIST_DATA1``
     - RO
     - 0
     - bits 14:0 counter 2, bits 30:16 counter 3, bits 15 and 31 read 0
   * - 0x08 to 0x0F
     - ``THRESHOLD[c]``
     - RW
     - 0xFFFFFF
     - bits 23:0, sample threshold of class ``c`` in ns
   * - 0x10
     - ``EVENTS``
     - RW1C
     - 0
     - events accepted into the histograms
   * - 0x11 to 0x14
     - ``COLLISION_DROPS[b]``
     - RW1C
     - 0
     - events dropped at the full queue of bank ``b``
   * - 0x15
     - ``POSTCARDS``
     - RW1C
     - 0
     - postcards that entered the FIFO
   * - 0x16
     - ``PICK_DROPS``
     - RW1C
     - 0
     - samples that lost the pick
   * - 0x17
     - ``FIFO_DROPS``
     - RW1C
     - 0
     - picked samples dropped at the full FIFO
   * - 0x18
     - ``WALK_OVERDUE``
     - RW1C
     - 0
     - decay ticks at which a bank's walker had not finished a pass since the previous tick, one count per bank
   * - 0x19
     - ``REFRESHES``
     - RW1C
     - 0
     - words written back by the walkers and the sweeps (see `Aliasing`_); forced register reads and cancelled write-backs do not count
   * - 0x80 to 0xFF
     - ``QUANTILE[q]``
     - RO
     - 0
     - bits 4:0 p50, 9:5 p90, 14:10 p99, 19:15 p99.9, bit 20 valid

Word ``w`` of queue ``q`` holds buckets ``4w`` to ``4w+3``, so
``HIST_DATA0`` of word 2 gives buckets 8 and 9.

Bits that a register does not list are ignored on a write and read as 0.
Counters are 32 bits and wrap. A slice counter includes an event at most
six cycles after the edge that sampled it. The top's counters count a beat
or a stall in its own cycle. Every RW1C counter, in the top and in the
slices, is cleared by any write, and counter events in the two cycles
before the clearing write is carried out may be lost.

A write to ``HIST_ADDR`` completes when the data is in ``HIST_DATA0/1``, at
most 48 cycles after it reached the slice. The bank serves one update a
clock. A histogram read is served in the first cycle, counted from the one
in which the request reaches the bank, in which no update reads its word's
macro or an update writes its word at that cycle's edge, and no walker or
sweep write-back writes its word. If none comes in its first 32 cycles, it
takes an update slot ahead of the collision queue head in the 33rd. At one event per bank per clock the
first ``COLLISION_DEPTH`` - 1 such reads of a bank cost nothing and each
later one drops one event, counted in ``COLLISION_DROPS`` (specification,
Walkers and refresh). Other histogram reads cost no event. A tick, or an
event sampled less than ``W`` cycles before the write, that reaches the
slice before the read completes may or may not be reflected in it. A read of ``QUANTILE[q]``
completes within 8 cycles. Both bounds hold once the memory clear after
reset has ended, and during the clear these two accesses wait. Every other
slice register answers within 2 cycles.

Register access latency: from ``reg_req`` rising to ``reg_ack`` rising takes
two ``reg_clk`` periods for synchronization each way plus the core access.
A top register answers in 4 core cycles and a slice register in 14 plus
the slice's own time.

Resets
------

``rst_n`` and ``reg_rst_n`` are asynchronous inputs. Each is synchronized
into the domains that use it, and the logic then resets synchronously. A
reset of one domain alone leaves the other running.

.. list-table:: Core reset alone (``rst_n`` low, ``reg_rst_n`` high)
   :header-rows: 1

   * - port or state
     - outcome
   * - events
     - ignored from the edge at which the synchronized reset reaches the slice until 128 cycles after it ends (memory clear)
   * - histograms, quantile table, p99 copy
     - cleared to zero, epoch 0
   * - slice and top registers
     - reset values
   * - export
     - ``exp_tvalid`` low while the core is in reset; postcards in flight are lost
   * - register access arriving during reset
     - waits without ``reg_ack`` until the reset has ended and is then carried out
   * - register access in flight in the core
     - completes after the reset with ``reg_error`` high, read data 0; its effect is unknown
   * - register access that the core answered before the reset reached it
     - completes normally, and ``reg_ack`` can rise during the reset
   * - acknowledge already raised
     - stays high with its data until ``reg_req`` falls

.. list-table:: Register domain reset alone (``reg_rst_n`` low, ``rst_n`` high)
   :header-rows: 1

   * - port or state
     - outcome
   * - ``reg_ack``, ``reg_rdata``, ``reg_error``
     - low while in reset
   * - register access in flight in the core
     - finishes in the core; its response is discarded
   * - first access after the reset
     - not started in the core until any earlier access has returned and been discarded, then carried out normally
   * - everything in the core
     - unaffected

An access that starts in the first ``reg_clk`` cycle after either reset
ends is carried out normally. A request that the manager holds high
through a register domain reset is not carried out: the port waits for
``reg_req`` to fall before it takes a new request.

Each reset must be held low for at least four ``reg_clk`` periods (20 ns),
with both clocks running. Outputs follow a reset through its synchronizer:
``reg_ack``, ``reg_rdata`` and ``reg_error`` are low from the third
``reg_clk`` edge after ``reg_rst_n`` falls, and ``exp_tvalid`` is low from
the third ``clk`` edge after ``rst_n`` falls.

Back-pressure
-------------

``exp_tready`` low holds the presented beat. Postcards then collect four
to a beat in the packer, then in the stations' hop buffers, then in each
slice's FIFO, where they drop and are counted. Histograms, quantiles and
the register port are not affected by back-pressure.
