Top power grid
==============

The first full top sign-off (run top-E) read 7.42% of static drop on VDD
and 6.21% on VSS against the specification's 2%, with 796.9 mW drawn in
the sustained workload. We read where the drop builds from sign-off's own
network (``ir/VDD.current.csv`` of that run) before changing anything.

Where the drop was
------------------

Sign-off's drop analysis gives a hardened block its whole power as one
current source tied to the centre of each of its supply pin shapes. The
slice's M6 pins run across its whole width (1.08 to 178.146 um), so each
pin row's share of a slice's 140 mA, about 11 mA, flows along the 0.288 um
pin from the nearest V6 via to the pin's centre. In run top-E the top's M7
straps stood every 10.8 um for each rail, so the nearest VDD via was 5.8 um
from the centre of slice 6's pins:

.. code-block:: text

   M6,455.3120,115.4730,M6,461.1330,115.4730,5.400e-03
   M6,461.1330,180.2730,M6,466.1920,180.2730,6.023e-03

With M6 at 0.38 ohm a square that is about 7.6 ohm each side, 3.8 ohm in
parallel, and 42 mV of the 52 mV worst drop. The M7 to M9 straps, V7 and V8
took the remaining 10 mV.

Design
------

The column pitch is 2,871 M7 tracks (183.744 um), and 87 tracks (5.568 um)
divide it, so an M7 pitch of 87 tracks for each rail puts the same straps
over every slice. The offset puts a VDD strap and a VSS strap of 0.544 um
on either side of each slice's centre, 0.048 um from it, so every pin row's
centre has V6 cuts within a fraction of a micron. The other straps feed the
rest of the pins. M8 and M9 go to 1.6 um every 5.4 um for each rail (the
widest spacing rule of M8 and M9, 1 um for wide wires, sets the gap), and
the M9 straps stay the block's supply pins. V6 arrays take a cut pitch of
0.078 um, which the deck's 45 nm V6 spacing needs (see the record of the
top's DRC).

The dense M7 lies only over the slices, as stripes of the slices' own
macro grid, which takes M7 over them in place of the top's straps. The
spine and the head keep the top's 10.8 um pitch. Run top-G had the dense
pitch over the whole die, which doubled the M2 to M7 via stacks in the
spine and head (10,627 stacks): its detailed routing was left with 12
stubborn M3 spacing markers, every one between a signal wire and a stack's
M3 landing in the head or the spine, and its memory rose to 35 GB by the
21st stubborn-tile iteration, when it was killed for memory after 93
minutes. Run top-E, with the same stack pitch as now, routed to 0 markers
in 64 minutes and 20 GB.

The bands cost the head its rows: its M2 rails reach M7 only through M6,
which the bands exclude, so pdngen stopped with PDN-0179 on the rows in
the bands east of the slices. The band reservation now removes those rows
and their tap cells (232 rows, 580 tap and end cells).

Trial
-----

We built each grid on a floorplan of the top with ``pdngen`` and ran the
same drop analysis as sign-off on it, with the slices at their sign-off
power (97.8 mW each) and the M9 straps as sources. The top's own cells,
15 mW in all, were left out of these trials.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD drop
     - VSS drop
   * - run top-E (M7 every 10.8 um, M8 and M9 every 10.8 um)
     - 7.42% (sign-off)
     - 6.21% (sign-off)
   * - M7 every 5.568 um over the whole die, M8 and M9 every 5.4 um (run top-G)
     - 1.64% (trial)
     - 1.71% (trial)
   * - M7 every 5.568 um over the slices only, 10.8 um elsewhere (run top-H)
     - 1.64% (trial)
     - 1.72% (trial)

The trial's sum with the slice's own 0.77% is 2.49%, within the 3% that
``make targets-ir`` holds. The sign-off figures of the run that uses this
grid are in ``runs.rst``.

What the chip must provide
--------------------------

The model feeds every M9 strap along its whole length, so the figures hold
for a chip that contacts each of the block's M9 straps (1.6 um wide, every
5.4 um for each rail) at intervals of 10 um or less. The integration notes
state this as a requirement on the chip.
