Top run E: the two DRC rules
============================

The sign-off of run top-E failed DRC on two rules in the merged GDS (the
top's layout with the slice's final GDS inside it)::

  rule/M4.W.3      fail  9807 of 'M4 vertical width may not be an even integer multiple of its
                         minimum width' at (277.86, 91.84) in ltm_top, (277.00, 91.84) ...
  rule/V6.S.1-2-3  fail  24839 of 'Min. spacing between V6 : 45nm' at (531.27, 102.33) in
                         ltm_top, (531.34, 101.25) ...

We matched every marker of both rules against the shapes of that GDS. We
then reran the top's power grid script in a scratch session on the
floorplan database and ran the platform's KLayout deck by hand on cut-outs
of the grid and of the merged GDS. The full sign-off was not rerun.

V6 spacing in the top grid's via stacks
---------------------------------------

Every one of the 24,839 markers touches a cut of
``via6_7_544_36_1_8_66_66``. This is the V6 array that pdngen builds where
the top grid's M2 rails meet its M7 straps (the connect of M2 to M7, which
has no cut pitch). There are 5,974 of these stacks. Each holds one row of
eight 32 nm cuts at a 66 nm pitch, so neighbouring cuts stand 34 nm apart.
The kit's technology LEF allows that, since its V6 spacing table defaults
to 0.034 um, but the deck checks a single euclidean spacing of 45 nm
between any two V6 cuts. That one check covers rules S.1 to S.3, whatever
the number of neighbours. Of the markers, 16,230 lie in the spine, 6,469
in the head east of the last column and 2,140 in the margins above and
below the rows. The slices' macro grid joins M6 to M7 with
``-cut_pitch 0.078`` already. Its 3,008 arrays of 4 x 7 cuts and 24 of
4 x 2 have no marker, and neither do the 764 signal vias on V6.

The fix is the technology LEF's own M7_M6 via pitch on the top grid's
stack connect:

.. code-block:: tcl

   add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078

With it, pdngen gives every stack seven V6 cuts at 78 nm (46 nm apart).
The pitch applies to each cut layer of the stack, so V2, V3 and V4 drop
from 15, 10 and 9 cuts to seven each. V5 keeps its single cut, which
already sets most of the stack's resistance. The same connect on a grid
with M7 straps at a 5.568 um pitch gave 10,627 stacks, all of seven cuts at
78 nm, and cut-outs of its spine and of the head's east edge had no
V6.S.1-2-3 marker. The deck on a 33 x 25 um
cut-out of the grid around (531.27, 102.33), with the stock connect and
with the cut pitch:

.. list-table::
   :header-rows: 1

   * - rule
     - stock connect
     - ``-cut_pitch 0.078``
   * - V6.S.1-2-3
     - 861
     - 0
   * - V2.M3.AUX.2, V4.M5.AUX.2, V6.M7.AUX.2 (stock rules)
     - 1,599, 861, 1,320
     - 861, 615, 1,197
   * - any other rule
     - unchanged
     - unchanged

M4 width at the SRAMs' supply pins
----------------------------------

The rule flags an M4 shape shorter than 481 nm whose vertical width is an
even multiple of 24 nm. All 9,807 markers lie exactly on the end edges of
0.216 x 0.096 um M4 pads of ``via4_5_216_96_2_1_250_58``. These are the
vias of the slice's own macro grid, placed where its M5 straps cross the
SRAMs' M4 supply pins. Every marker lies inside an SRAM's footprint (7,633
on histogram macros and 2,174 on quantile tables, 5,825 in the south row
and 3,982 in the north). The top's wires, the slice pins and the top grid
take no part. The merged GDS holds 52,000 of these pads (6,500 in each
slice), and every one stands alone once all M4 is merged.

With a real SRAM layout each pad would lie inside one of the macro's
0.096 um supply rails. The kit's fakeram7_128x64 and fakeregfile_128x64
have no layout, and the GDS merge of both levels leaves them empty::

  [WARNING] LEF Cell 'fakeram7_128x64' ignored. Matches GDS_ALLOW_EMPTY.
  [WARNING] LEF Cell 'fakeregfile_128x64' ignored. Matches GDS_ALLOW_EMPTY.

The slice's own sign-off judged the same GDS file (its sha256 matches)
with the SRAMs as black boxes drawn from their LEF pins. In its DRC windows
the pads merge into the rails, and its raw deck output has no M4.W.3. At
the top the SRAMs are cells inside the slice's GDS, not instances of the
top's database, so nothing is drawn for them. None of the top's 324
windows holds an SRAM rail, and 49 of them hold 6,170 lone pads.

Drawing the SRAMs' LEF pins into their cells of the merged GDS clears the
rule but raises another. The kit's abstracts put signal pins 24 nm from the
end of a supply rail on the same track, so M4.S.2 (40 nm) then fires
between the rail ends and the pins or the wires that land on them. The
slice's raw deck output has 98 of these and 30 of M4.W.5 at the same
abstracts, and its sign-off list has none of them.
The deck on a 50 x 77 um cut-out over slice 1's quantile table and two of
its histogram macros:

.. list-table::
   :header-rows: 1

   * - layout
     - M4.W.3
     - M4.S.2
     - M4.W.5
   * - merged GDS of run top-E
     - 4,552
     - 0
     - 32
   * - with the SRAMs' supply rails drawn
     - 0
     - 254
     - 32
   * - with all the SRAMs' LEF pins drawn
     - 0
     - 276
     - 122

No width of a slice pin, a top wire or a grid strap changes these pads,
and the slice needs no change. (This conclusion was later revised: the
section "Memory supply pads drawn to stand alone" below fixes the markers
in the slice's layout, by drawing the pads long enough to pass alone.) The markers come from judging empty SRAM
cells at the top, where the sign-off command does not take them as the
black boxes that it takes them for in the slice's own run. The rule's row
in ``signoff/pending`` is to give this cause as a fault of the command,
with the slice's own DRC on the same GDS standing in for it (the levels
check already ties that run to the top).

Not checked
-----------

We made no new top run and no full sign-off, and the deck ran on cut-outs
only. The added resistance of the thinner V2 to V4 arrays was not run
through the IR analysis, though the stacks feed only the top's own cells.
LVS with the SRAM pins drawn was not run.

SRAM LEF named at the top
-------------------------

Tried with signoff 1.6d on the top ECO's database: a copy of
``signoff/ltm_top_eco.toml`` whose two SRAM ``[[macro]]`` entries also
named the kit's LEF of each memory, run with ``--only drc`` into a folder
of its own. The command wrote the same KLayout deck as the configuration's
own sign-off run, and each of the 163 DRC windows that it had written when
the run was stopped held the same bytes as the same window of that run
(``cmp``: only the GDS time stamps in the header differ). The command does
not draw the SRAMs inside the slices' cells at the top when their LEF is
named, so the deck would report the same 11,108 markers; the run was
stopped before the deck ran, and the copy of the configuration was not
kept in the repository. The pending rows say so.

Memory supply pads drawn to stand alone
---------------------------------------

Runs of 2026-12-25 with signoff 1.6d. The M4.W.3 markers are fixed in the
slice's layout: each M4 pad of the macro grid's M4-M5 vias over a memory's
supply rail gets, on the same supply net, an M4 rectangle of 0.504 x 0.096 um
along the rail (``flow/ltm_slice/supply_pads.tcl``). At 504 nm the shape is
longer than the 481 nm below which the rule judges the width of a shape's
ends, so it passes alone. It lies inside the rail's pin shape: it keeps the
pad's outer edge on the side of the nearer rail end and grows towards the
rail's middle (the pads nearest a rail end are 164 nm from it, centre to
end), so it comes no nearer the memory's signal pins at the rail ends than
the pad did, and against a drawn memory the merged M4 is the rail as
before. Neighbouring pads on a rail stand 1.08 um apart, so the shapes do
not meet. The stage adds only what is missing. It stops with an error if
it finds no memory supply rail, no via on one, or a rail too short for the
shape; vias that land on no memory rail (the cells' grid) are left alone.

It runs after the slice's clock pin repair (``make slice-supply-pads``,
inside ``make slice-clock-fix``) and after the slice ECO's slew stage
(``make eco-slice-supply-pads``, inside ``make eco-slice-slew``), each
followed by the final report and GDS. On the databases of record it added
6,500 pads in each (760 rails, 6,500 vias on them), and a second run on its
own result added none. The ECO starts from the slice's final database, so a
rebuild carries the pads through it and the ECO's stage finds them present.
The tops' databases do not change: ``make top-gds`` and ``make top-eco-gds``
merge their GDS again with the slices' new GDS.

What it changes, measured on the signed-off slice:

- The slice's LEF view, written again from the padded database, is the same
  file; its netlist is the same.
- The final report's extraction differs on 278 of the slice's nets, by at
  most +0.30 fF (coupling to the new shapes), and the Liberty views move by
  about 0.05 ps an arc. The slice's sign-off setup went from +4.31 to
  +4.23 ps; hold stayed +7.28 ps.
- The kit's deck, cut to its M4 rules (lines 1 to 130 and 381 to 395 of
  ``asap7.lydrc``) and run on the whole slice GDS in its own deep mode: M4.S.3
  71, M4.S.4 45 and M4.S.5 2,894 in both; M4.W.3 2 before and 0 after.
  (The deck in deep mode reports far fewer of these pads than sign-off's flat
  windows do, which found about 1,390 in each slice.)
- Sign-off's own deck (``deck.drc`` of the top's release run) on a flat
  30 x 26 um cut-out of the merged top GDS at (575, 30) to (605, 56), which
  holds window 282, the window with the most markers (464): M4.W.3 960
  before and 0 after; V4.M4.EN.1 16 before and 8 after; every other rule
  the same count. That deck's other rules there are the cut-out's own edges
  and the rules that sign-off does not judge.

Sign-off of all four configurations on the padded GDS, each with
``--record`` in its usual folder (code of commit ``01011e6``, signoff 1.6d,
run side by side on 6 and 7 threads):

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - DRC
     - setup / hold (ps)
   * - ``ltm_slice``
     - SIGNOFF PASS, 28 groups
     - pass (36 of 180 windows)
     - +4.23 / +7.29
   * - ``ltm_slice_eco``
     - SIGNOFF PASS, 29 groups
     - pass
     - +3.97 / +2.84
   * - ``ltm_top``
     - SIGNOFF PASS, 29 groups (104 min)
     - pass: 324 of 1,617 windows, no M4.W.3 marker
     - +3.42 / +5.96
   * - ``ltm_top_eco``
     - SIGNOFF PASS, 30 groups (109 min)
     - pass: 324 of 1,617 windows, no M4.W.3 marker
     - +3.42 / +5.96

The tops' DRC drew the same 324 windows as the release runs before the
pads; of the 55 windows that then held M4.W.3 markers (11,108 in all),
none holds one now. Both tops' DRC notes said that nothing failed under
their pending M4.W.3 rows, which are therefore removed. Sign-off's DRC
judges a draw of windows (``--seed`` draws others); the pads are added at
every one of the 6,500 vias in each slice, and no other draw was run.

Excerpt of the top's run (``build/signoff/ltm_top``)::

  PASS  drc          3 of 3 items passed, 6159 s
          note: the deck ran on 324 of the die's 1617 windows; --seed draws others
          note: 507178 markers lie in 19 rules that stock blocks break too, and are not judged
          note: nothing fails under the pending row ltm_top:drc:rule/M4.W.3 in signoff 1.6d: remove the row if its fault is mended
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF PASS ltm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. figure:: ltm_slice_supply_pads.png

   The slice's GDS at (169, 59.5) to (175, 63.5) um, over a memory whose cell
   is empty: M4 filled blue, V4 red, M5 straps outlined green. Left, before
   the stage: each M4 pad is only the via's 0.216 um enclosure, hidden under
   its cuts. Right, after it: each pad is 0.504 um long along its rail.
   Drawn by ``scripts/gds_picture.py`` from both GDS files (the one before
   the stage from a copy kept aside, since the flow now writes the slice's GDS
   with the pads).

``make slice-ci-pads`` (in CI's slice stream) runs the stage on the placed
slice, again on its result, and on the database before the power grid,
whose memory supply pins have no net and where the stage must stop. It
was seen to fail once on a bad input: given a placed database that already
had the pads as its start, the first run reported 0 pads added and the
target failed.
