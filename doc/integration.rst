Integration notes
=================

These notes are for the chip team that places ``ltm_top`` in the switch.
The ports and registers are in *Saguaro-LTM interface*, the design in
*Saguaro-LTM specification*.

Placement and routing
---------------------

``ltm_top`` is a hard block with its pins on three edges. The event lanes
of pipes 0 to 3 enter on the south edge, each beside its slice, and those
of pipes 4 to 7 on the north edge. The export stream, the register port,
``timestamp``, both clocks, both resets and ``scan_en`` are on the east
edge, toward the CPU-port injector and the management block. Scan inputs
and outputs of each slice sit beside its event pins.

Inside the block, signals use M1 to M7. The power grid is on M7, M8 and
M9, and the block expects each rail fed from a bump in every 50 x 50 um
tile on M9. Over the slices, a third of the M6 tracks is kept free in
horizontal bands for the switch's pipe-to-pipe buses. The bands are set in
the slice floorplan script and left open in the slice's LEF. In the
picture of the routed top (``runs/ltm_top_route.png``, run top-E) no top wire
crosses a slice, but no script checks that yet. The block's own LEF (``make top-views``)
is an abstract that still blocks M6 over the whole die, so it does not yet
offer the bands to the chip's router; that is an open item.

Clocks and resets
-----------------

``clk`` runs at 1.125 GHz and ``reg_clk`` at 200 MHz, with no phase
relation. Both resets are asynchronous and active low. Each must be held
for at least four cycles of its own clock, with the clock running,
because every flip-flop is reset synchronously behind a synchronizer.
After ``rst_n`` rises, the slices clear their memories for 128 cycles
and ignore events meanwhile; ``STATUS.init_busy`` of each slice shows it.

Bring-up
--------

1. Release both resets with both clocks running.
2. Wait until ``STATUS.init_busy`` reads 0 in every slice.
3. Write ``THRESHOLD[c]`` of each slice for the classes that should make
   postcards (the reset value 0xFFFFFF makes none).
4. Write ``DECAY_INTERVAL`` (8,192 cycles or more; 0 leaves decay off).

Histogram and quantile reads may run at any time and cost no events at
the sustained rate.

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
up to 100 MHz with ``scan_en`` high. The chains are built with the kit's
SDFH flip-flops, which have only an inverting output, so each chain
inverts an odd or even number of times as its length gives; the chain
lengths and inversions are written with the hand-off views.
