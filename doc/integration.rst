Integration notes
=================

These notes are for the chip team that places ``ltm_top`` in the switch.
The ports and registers are in *Saguaro-LTM interface*, the design in
*Saguaro-LTM specification*.

Placement and routing
---------------------

``ltm_top`` is a hard block with its pins on all four edges. The event lanes
of pipes 0 to 3 enter on the south edge, each beside its slice, and those
of pipes 4 to 7 on the north edge. The export stream, the register port,
``timestamp``, both clocks, both resets and ``scan_en`` are on the east
edge, toward the CPU-port injector and the management block. Scan inputs
and outputs of each slice sit beside its event pins. The top's chains 65
to 67 end on the east edge, and chain 64 on the west edge at the spine.

Inside the block, signals use M1 to M7. The power grid is on M7, M8 and
M9.

The slices' histogram memories and quantile tables are the kit's
``fakeram7_128x64`` and ``fakeregfile_128x64``, whose GDS cells are
empty. Each slice's grid lands on their M4 supply rails through M4-M5
vias, and the M4 under each of these vias is drawn as a 0.504 x 0.096 um
pad along the rail, inside the rail's pin shape
(``flow/ltm_slice/supply_pads.tcl``). With the memory cells empty, as in
the hand-off GDS, these pads pass the deck's M4 width rules on their own;
once a memory layout with its rails is merged, the M4 there is the rail's,
unchanged.

Supply
------

The block's supply pins are its M9 straps, 1.6 um wide, one for each rail
every 5.4 um across the whole die. The chip must contact every M9 strap
along its length at intervals of 10 um or less, from a grid above it that
drops no more than 1% of the supply at the block's edge. The block's drop
of 2% (the specification's limit) is judged with each strap fed along its
whole length, so sparser feed points need a new analysis. The sustained
workload draws about 800 mW in all, eight slices of 97.8 mW and 15 mW in
the top, which is about 5 W/mm2 over the slices.

M6 bands
--------

The switch's pipe-to-pipe buses cross the block on M6 in four horizontal
bands, two over each row of slices. Each slice keeps a third of its M6
tracks free there, and the top keeps its own wires, vias, power grid and
blockages out of the bands from the west edge of the block to the east
edge, channels and head region included. The block's LEF (``make
top-views``, and ``make eco-top-views`` after the ECO) blocks M6
everywhere else and leaves the bands open over its whole width, from x =
0 to 764.532 um. The table gives the bands in microns from the die's
origin. They lie over the slices' macro rows, which stand 5.9 um south of
each slice's centre line (north of it in the mirrored upper row), and
the figures are computed from the slice floorplan of ``e9afb66`` and the
top's slice origins; no LEF of a top with that slice has been written
yet.

.. list-table::
   :header-rows: 1

   * - band
     - y (um)
     - over
   * - 1
     - 27.026 to 42.226
     - slices 0 to 3
   * - 2
     - 45.394 to 60.594
     - slices 0 to 3
   * - 3
     - 141.906 to 157.106
     - slices 4 to 7
   * - 4
     - 160.274 to 175.474
     - slices 4 to 7

Each band is 15.2 um high and holds 238 M6 tracks at the 64 nm pitch,
the first centred 16 nm above its lower edge. The chip may run horizontal
M6 wires of its own along these tracks straight across the block, keeping
the kit's spacing to the obstructions at the band edges. M5 and M7 stay
blocked over the whole block, so a bus can't change layer inside it.

``make top-bands`` checks the routed top and its LEF. Every M6 wire, via,
patch, power grid shape, pin and cell shape of the top must stay out of
the bands that the slices' abstracts leave open, each band must be
blocked for the top's router across the core, and the LEF's M6
obstructions and pins must leave the bands open and cover the rest of the
die. ``make top-bands-fault`` shows it failing on copies with one M6 wire
and one LEF obstruction in a band. An earlier routed top failed the
check, because the power grid's M6 via stacks in the head region stood in
all four bands between x = 737.9 and 760.2 um, where the band blockages
ended at the last column. The blockages now span the whole block. The
changed top (run top-L with the overflow ECO's five threshold swaps)
passes the check with the LEF of the hand-off run of 2026-12-25 (``make
handoff`` runs the check itself). None of its 556,451 routing shapes is on M6
in a band, and that LEF leaves open the four bands of its slices, whose
macro rows stood centred (y = 32.914 to 48.114, 51.282 to 66.482,
136.018 to 151.218 and 154.386 to 169.586 um). The check has not yet run
on a top with the lowered row.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - drives
   * - ``clk``
     - 888 ps (1.125 GHz)
     - 10 ns
     - the slices, the stations, the packer and the core side of the register port
   * - ``reg_clk``
     - 5 ns (200 MHz)
     - 10 ns
     - the register port's handshake side and scan chain 67

The two clocks have no phase relation, and the only crossings are in the
register port. The block's clock trees start at the pins. In flat timing
of the changed design (the ``make handoff`` run of 2026-12-25), ``clk``
reaches the top's registers 847.4 ps after its pin on average at the slow
corner (791.2 to 903.6 ps) and 561.1 ps at the fast corner, and
``reg_clk`` 137.0 and 83.5 ps. The
Liberty views carry these delays in their arcs, with no source latency.

Both resets are asynchronous and active low. ``rst_n`` resets the core
and ``reg_rst_n`` the register domain, and a reset of one domain alone
leaves the other running. Each must be held low for at least four
``reg_clk`` periods (20 ns) with both clocks running, because every
flip-flop is reset synchronously behind a synchronizer. The timing
constraints bound each reset pin to 888 ps to its synchronizers' first
stages and give it no hold check. After ``rst_n`` rises, the slices clear
their memories for 128 cycles and ignore events meanwhile, and
``STATUS.init_busy`` of each slice shows it. The interface document
(*Saguaro-LTM interface*, Resets) gives the outcome at every port.

Port budgets
------------

The block's constraints give every port a delay outside the block,
counted from the mean clock arrival at the registers of the port's clock,
so the tree's insertion delay cancels. Every port's minimum delay is 0 ps.
Inputs are driven by a ``BUFx4_ASAP7_75t_L`` and every output drives 5 fF.
Setup uncertainty is 27 ps, hold uncertainty 8 ps, and cells and wires
take a 5% derate each way.

.. list-table:: ``ltm_top`` ports, maximum delay outside the block (ps)
   :header-rows: 1

   * - ports
     - clock
     - ``func``
     - ``shift``
   * - ``ev_valid``, ``ev_queue``, ``ev_class``, ``ev_port``, ``ev_sojourn`` (in)
     - ``clk``
     - 356
     - 3,000
   * - ``timestamp``, ``exp_tready`` (in)
     - ``clk``
     - 444
     - 3,000
   * - ``exp_tvalid``, ``exp_tdata``, ``exp_tkeep``, ``exp_tlast`` (out)
     - ``clk``
     - 489
     - 3,000
   * - ``scan_in[66:0]``, ``scan_out[66:0]``
     - ``clk``
     - 356
     - 3,000
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata`` (in)
     - ``reg_clk``
     - 2,250
     - 3,000
   * - ``reg_ack``, ``reg_rdata``, ``reg_error`` (out)
     - ``reg_clk``
     - 2,250
     - 3,000
   * - ``scan_in[67]``, ``scan_out[67]``
     - ``reg_clk``
     - 2,250
     - 3,000
   * - ``rst_n``, ``reg_rst_n`` (in)
     - none
     - 888 to the first synchronizer stage
     - 888 to the first synchronizer stage
   * - ``scan_en`` (in)
     - none
     - held at 0
     - held at 1

The slices' own budgets stand inside the block, but they set what the top
may spend on each path into and out of a slice. The slice's constraints
give every functional port 450 ps outside the slice in both modes, from
the mean clock arrival at the slice's registers. Of the 450 ps on the event
lanes, 356 ps are the chip's and 94 ps the top's buffers and wire. The
other functional ports run between the slice and a station register in
the top, except ``slice_id``, which is static.

.. list-table:: ``ltm_slice`` ports, maximum delay outside the slice (ps)
   :header-rows: 1

   * - ports
     - ``func``
     - ``shift``
   * - ``ev_valid``, ``ev_queue``, ``ev_class``, ``ev_port``, ``ev_sojourn`` (in)
     - 450
     - 450
   * - ``timestamp``, ``decay_tick``, ``rst_n``, ``slice_id`` (in)
     - 450
     - 450
   * - ``pc_ready`` (in)
     - 450
     - 450
   * - ``pc_valid``, ``pc_data`` (out)
     - 450
     - 450
   * - ``rb_valid``, ``rb_write``, ``rb_addr``, ``rb_wdata`` (in)
     - 450
     - 450
   * - ``rb_rvalid``, ``rb_rdata``, ``rb_rerror`` (out)
     - 450
     - 450
   * - ``scan_in`` (in), ``scan_out`` (out)
     - 450
     - 4,000
   * - ``scan_en`` (in)
     - held at 0
     - held at 1

The slice's clock is 888 ps in ``func`` and 10 ns in ``shift``. Every
port delay in the constraint files counts from ``at_mean_arrival``, a
procedure of the sign-off command (``/opt/signoff/sdc.tcl``) that measures
the mean clock arrival on the database that the constraints are read with.
A tool without that file can't read the constraints as they are.

Bring-up
--------

1. Release both resets with both clocks running.
2. Wait until ``STATUS.init_busy`` reads 0 in every slice.
3. Write ``THRESHOLD[c]`` of each slice for the classes that should make
   postcards (the reset value 0xFFFFFF makes none).
4. Write ``DECAY_INTERVAL`` (8,192 cycles or more; 0 leaves decay off).

Histogram and quantile reads may run at any time and cost no events at
the sustained rate, with one exception. A histogram read that finds no
such cycle of its macro in 32 cycles (*Saguaro-LTM interface*, Slice
registers), such as a read of a fourth word of a macro that three words
keep busy in turn, takes an update slot. At one event per bank per clock
that leaves one entry of backlog in the bank's collision queue, so after ``COLLISION_DEPTH`` - 1 such reads each one costs
one event (see the specification, Walkers and refresh).

Export stream
-------------

``exp_*`` is an AXI4-Stream source with 64-byte beats. Each beat carries
one to four 16-byte postcards in its low lanes, marked by ``exp_tkeep``,
and ``exp_tlast`` is high on every beat. Holding ``exp_tready`` low never
loses a postcard inside the top, but slices drop and count new postcards
once their FIFOs fill.

Test
----

Scan has eight chains per slice and four at the top, 68 in all, shifted at
up to 100 MHz with ``scan_en`` high. Chains ``8k`` to ``8k+7`` belong to
slice ``k``, and ``scan_in[67]`` and ``scan_out[67]`` carry the register
domain's chain, which shifts on ``reg_clk``. Every clock gate is open
while ``scan_en`` is high. The chains are built with the kit's SDFH
flip-flops, which have only an inverting output, so a chain of an odd
number of flip-flops inverts its data and a chain of an even number does
not.

The table gives the chains of the changed design (the slice ECO's eighth
form and the top's ECO), from the scan shift check of the ``make handoff``
run of 2026-12-25 (``make scan-flush-eco``), which shifted a pattern
through all 68 chains of 56,921 flip-flops. Every slice has the same
chains. Before the overflow ECO each slice chain held 817 or 818
flip-flops.

.. list-table::
   :header-rows: 1

   * - chains
     - part
     - flip-flops
     - polarity at ``scan_out``
   * - ``8k``
     - slice ``k``
     - 824
     - true
   * - ``8k+1``
     - slice ``k``
     - 818
     - true
   * - ``8k+2``, ``8k+4``, ``8k+6``
     - slice ``k``
     - 822
     - true
   * - ``8k+3``, ``8k+7``
     - slice ``k``
     - 821
     - inverted
   * - ``8k+5``
     - slice ``k``
     - 819
     - inverted
   * - 64
     - west half of the spine
     - 1,244
     - true
   * - 65
     - east half of the spine
     - 1,580
     - true
   * - 66
     - head region, ``clk``
     - 1,455
     - inverted
   * - 67
     - head region, ``reg_clk``
     - 90
     - true

Overflow ECO
------------

After sign-off the overflow rule of the bank loop was changed as an ECO on
both levels. The signed-off release saturated every counter at 32,767 and
always wrote bit 63 of a histogram word as 0. After the ECO, an event that
finds its counter at 32,767 (after the word's decay) first halves all four
counters of its word and is then counted, so its counter becomes 16,384.
The same update sets bit 63 of the word, the halved flag. The flag is
sticky, and only the memory clear after a core reset clears it. Software
reads it in bit 31 of ``HIST_DATA0``, which read 0 before the ECO. The
interface document (*Saguaro-LTM interface*, Overflow) gives the rule with
examples, and the specification (*Saguaro-LTM specification*, Overflow)
its implementation.

Nothing else changes at the block's boundary. The port list, postcard
format, latency, register map and constraints are the same. The slice
keeps its outline, its macro placement and the shape of each of its 443
pins, which the top's ECO checks against the slice in the top database.
On the changed views the top's paths into the slices missed setup by
14.4 ps at the slow corner, so the top's ECO swapped five of its HB delay
cells on those ports to their SLVT twins (same outline and pins, no cell
moved, no wire changed; run top-L as the start, see the top ECO's run record in the
repository). The ECO adds 29 scan flip-flops to each slice, stitched into
its eight chains (see `Test`_).

.. list-table:: Hand-off views after the ECO
   :header-rows: 1

   * - view
     - ``ltm_slice``
     - ``ltm_top``
   * - GDS
     - changed
     - changed, since it holds the slices' layout
   * - LEF
     - outline, pins and M6 bands unchanged
     - unchanged
   * - Liberty
     - changed
     - written again on the changed slice views, since the event lanes and scan paths run into the slices
   * - netlist
     - changed
     - five cells take their threshold twins
   * - SPEF
     - changed
     - extracted again from the same wires
   * - SDC
     - unchanged
     - unchanged

The changed slice signs off: ``signoff/ltm_slice_eco.toml`` gives SIGNOFF
PASS on the ECO's eighth form, with 2.04% of the slice's instances
changed. The top signs off before and after the ECO
(``signoff/ltm_top.toml`` and ``signoff/ltm_top_eco.toml``, SIGNOFF PASS),
with the slices' memory supply pads drawn to stand alone (Placement and
routing). The README gives the figures of each run and what stays open.

Hand-off views
--------------

``make handoff`` packs the views of the changed slice and top into
``build/handoff``. It builds no ECO database. Those come from ``make
signoff``, and a missing one stops the target with the name of the make
target that builds it. It writes the top's LEF and Liberty from the
changed top database (``make eco-top-views``), runs flat timing and the
scan shift check on the changed databases, and then copies the files.
Flat timing is packed whatever its verdict.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``ltm_slice/ltm_slice.gds``, ``ltm_top/ltm_top.gds``
     - layout, the top's with the slices' layout merged in
   * - ``ltm_slice/ltm_slice.lef``, ``ltm_top/ltm_top.lef``
     - abstracts with the M6 bands open
   * - ``ltm_slice_slow.lib``, ``ltm_slice_typical.lib``, ``ltm_slice_fast.lib`` and the same for ``ltm_top``
     - timing views, one corner each, without driving cell, load or derate
   * - ``ltm_slice/ltm_slice.v``, ``ltm_top/ltm_top.v``
     - netlists, the top's with the slices as cells
   * - ``ltm_slice_slow.spef``, ``ltm_slice_typical.spef``, ``ltm_slice_fast.spef`` and the same for ``ltm_top``
     - sign-off's extraction of each level, by corner
   * - ``ltm_slice_func.sdc``, ``ltm_slice_shift.sdc``, ``ltm_top_func.sdc``, ``ltm_top_shift.sdc``, ``ltm_top_async.sdc``
     - constraints by mode, the top's asynchronous file read with both modes
   * - ``ltm_top/flat_timing.txt``
     - flat timing of the eight slices and the top, both modes, slow and fast corners
   * - ``ltm_top/scan_chains.txt``
     - length and polarity of all 68 chains
   * - ``README.txt``, ``MANIFEST.sha256``
     - each file's source, the commit, the sign-off verdicts, and every file's SHA-256

Sign-off extracts with the kit's one RC rule file, so the three SPEF files
of a level hold the same extraction. The changed top's Liberty is timed on
sign-off's extraction of the changed top at each corner (``make
eco-top-views``; the flow's own extraction put the slices' clock pins
250 ps early at the top), each corner in a session of its own.

In the first run, on the slice ECO's fourth form and the top of run
top-J, ``make handoff`` packed every file of the table and took 26
minutes. A run pointed at a top ECO folder that does not exist stopped
before any work and named each missing file with the target that builds
it.

The hand-off of record ran end to end on 2026-12-25, on the slice ECO's
eighth form and the top's ECO on run top-L, in a clean checkout at commit
``242271f``, in 47 minutes: the top views on 4 threads, the bands check of
the new top LEF against the changed top (PASS, see `M6 bands`_), flat
timing (PASS in func and shift at the slow and fast corners, setup
+2.8 ps, hold +2.8 ps) and the scan shift check (PASS, 68 chains). It
packed every file of the table, and its ``README.txt`` gives the changed
slice's sign-off as PASS and the changed top's as OPEN (DRC). An earlier
run that day, at ``9676fd4`` with uncommitted text changes and before the
target ran the bands check, gave the same figures in 67 minutes beside
other runs.
