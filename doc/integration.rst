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
M9.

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
top-views``) blocks M6 everywhere else and leaves the bands open over its
whole width, from x = 0 to 764.532 um. The table gives the bands as the
LEF does, in microns from the die's origin.

.. list-table::
   :header-rows: 1

   * - band
     - y (um)
     - over
   * - 1
     - 32.914 to 48.114
     - slices 0 to 3
   * - 2
     - 51.282 to 66.482
     - slices 0 to 3
   * - 3
     - 136.018 to 151.218
     - slices 4 to 7
   * - 4
     - 154.386 to 169.586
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
and one LEF obstruction in a band. The last routed top fails the check,
because the power grid's M6 via stacks in the head region stand in all
four bands between x = 737.9 and 760.2 um, where the top's band blockages
ended at the last column. The blockages now span the whole block, and the
top has not been routed with them yet.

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
