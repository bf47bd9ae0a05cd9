Slice, top and ECOs with the hold margins for flat timing
=========================================================

The slice, top, slice ECO and top ECO of the mended bank (RTL of
``279e367``), built with the slice's repair round at a 10 ps hold margin
and the slice ECO's hold stage at 8 ps (``dfeb0e7``), and timed flat. The
margins follow flat timing of the databases before them, which read hold
inside each slice 4.8 to 4.9 ps worse than the slice alone
(``runs/top_second_read.rst``, "Flat timing of the top and the slice").

How the run was made
--------------------

On 2026-12-27, in a clean clone of ``c0222c5`` placed beside the project's
locked limits, so that sign-off's ``lock`` group compared them (the runs
of ``runs/top_second_read.rst`` were made in a clone without them and give
``lock`` as not applicable). Its build folder was a copy of the repair
round's trial (``runs/top_second_read.rst``, last paragraph): the slice's
repair round run with ``TIMING_REPAIR_HOLD_MARGIN=10`` on 11 threads, the
command and thread count of ``make slice-timing-fix`` at ``dfeb0e7`` and
later, on the trim round's result. From there the steps of ``make
signoff`` ran by hand with the commands of the ``Makefile``:
``make slice-views``; ``signoff run signoff/ltm_slice.toml --record``;
then side by side ``make top-timing-fix`` with its sign-off and ``make
own-checks``, and ``make eco-slice-layout``, ``eco-slice-timing``,
``eco-slice-touchup``, ``eco-slice-slew``, ``eco-slice-hold`` and
``eco-slice-report`` with the slice ECO's sign-off (8 threads a branch, 12
in the ECO's routing scripts); then ``make top-overflow-eco``, its sign-off,
``make flat-timing-eco``, ``scan-flush-eco`` and ``targets-eco``. A
``make signoff`` from a clean checkout of ``017f717`` ran beside them at
the lowest priority; it had routed the slice (detailed routing 3 hours)
and was in the slice's later stages when this record was written. ``make signoff`` did not build these databases.

Slice
-----

``signoff run signoff/ltm_slice.toml --record`` (07:33 to 07:42 UTC)::

  SIGNOFF PASS ltm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - value
   * - setup, SS / TT / FF (func)
     - +6.8 / +109.1 / +148.9 ps
   * - hold, SS / TT / FF
     - +28.3 / +17.8 / +8.0 ps
   * - port skew, clock skew, clock slew
     - 32.1 ps, 75.7 ps, 45.3 ps
   * - IR drop
     - 0.91% (6.4 mV)
   * - DRC, LVS
     - 0 violations, pass
   * - cells, cell area, utilisation
     - 49,851 placed, 6,545.3 um2, 58.5%
   * - power (sustained workload)
     - 98.7 mW

``signoff run signoff/ltm_slice.toml --release`` on the same database
(``--out build/signoff/ltm_slice_release``) then gave SIGNOFF PASS with 29
groups, the record check among them.

.. image:: ltm_slice_margin_route.png

Picture: ``make slice-picture`` of the signed-off
``clockfix/6_final.odb``.

Top
---

``make top-timing-fix`` from 07:42 UTC, beside the slice ECO and the
clean ``make signoff``: detailed routing 92 minutes (0 markers), the
whole layout 2 hours 9 minutes. The threshold swap stage (``vt_fix``)
read setup -6.6 ps on sign-off's extraction and made 10 swaps for setup,
7 for slew and 17 for hold (hold -3.5 ps to +2.8 ps in four rounds); its
check then passed, so the routed repair did not run.
``signoff run signoff/ltm_top.toml --record`` (09:51 to 10:30 UTC)::

  SIGNOFF PASS ltm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - value
   * - setup, SS / TT / FF (func)
     - +8.5 / +131.8 / +189.9 ps
   * - hold, SS / TT / FF
     - +8.8 / +11.7 / +3.0 ps
   * - port skew, clock skew, clock slew
     - 24.9 ps, 68.1 ps, 46.9 ps
   * - IR drop
     - 1.82% (12.7 mV)
   * - DRC
     - 0 violations in 324 of the die's 1,617 windows
   * - LVS, equivalence, gate-level simulation, mutants
     - pass
   * - cells, cell area, utilisation
     - 23,868 placed, 3,586.3 um2, 88.1% (with the slices)
   * - power (sustained workload)
     - 804.1 mW (790.0 of it in the slices)

The top is timed on the slice's Liberty views; its hold at FF is on those
views.

.. image:: ltm_top_margin_route.png

Picture: ``make top-route-picture`` of the signed-off
``timingfix/6_final.odb``.

The top's own checks
--------------------

``make own-checks`` after the top's sign-off:

- ``make scan-flush-slice``: PASS, 8 chains shift, 6,584 flip-flops,
  longest 823 (40 s).
- ``make scan-flush-top``: PASS, 68 chains, 57,041 flip-flops, longest
  1,580 (438 s).
- ``make flat-timing``: PASS (next section).
- ``make top-bands``: **FAIL**, 8 faults: 4 VSS wires and 4 via5_6 of
  the top's grid on M6 reach 1 nm into two of the bands (at x 743.4 and
  754.3 um, y 26.973 to 27.027 against the band from 27.026, and 175.473
  to 175.527 against the band to 175.474). They are the M6 patches of the
  M2-to-M7 stacks on the head rows' rails at 27.0 and 175.5 um, next to
  the bands. The top of ``runs/top_second_read.rst`` has the same 8
  (``check_floorplan.py`` on it, run the same day), and its 2_floorplan.odb
  here has them too, so the grid stage drew them. ``own-checks`` stopped
  there.
- ``make reset-x`` and ``make targets``, run after it by hand: PASS.
  ``targets``: the top's floorplan, SLVT share (2,240 of 23,868 cells,
  9.4%) and layer targets met; the slice has 1,511 SLVT cells of 49,851
  (3.0%); IR drop of the slice and the top together 2.73% (at most 3%).

``c24ccd3`` removes, in the floorplan's M6 reservation
(``flow/ltm_top/m6_reservation.tcl``), the head rows whose edge rail lies
within 0.054 um (the patch's height) of a band as well. On this top's
synthesis and the same slice views the floorplan stage then removed 232
head rows (228 before), and ``check_floorplan.py`` read 0 M6 shapes in
the bands on ``2_floorplan.odb`` (8 before). No top has been laid out or
signed off with it.

Flat timing of the top and the slice
------------------------------------

``make flat-timing`` (``FLAT_JOBS=2``, 23 minutes) on the signed-off top
and slice, on sign-off's extraction of each level::

  flat_timing PASS (parasitics from SPEF)

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup: worst / ports / slice edges (ps)
     - hold: worst / ports / slice edges (ps)
   * - func, slow
     - +5.5 / +9.3 / +147.0
     - +8.8 / +71.1 / +15.4
   * - func, fast
     - +188.6 / +188.6 / +458.8
     - +1.6 / +1.6 / +10.3
   * - shift, slow
     - +718.9 / +769.4 / +9,259.0
     - +8.8 / +71.1 / +15.4
   * - shift, fast
     - +799.2 / +828.7 / +9,570.8
     - +1.6 / +1.6 / +10.3

The worst hold is now at the top's ports (+1.6 ps at FF), no longer inside
the slices.

Slice ECO
---------

``make eco-slice-layout`` patched the netlist (6,564 registers paired by
name, 34 by function, 29 new, 0 removed) and routed it;
``eco-slice-timing`` kept 8 threshold swaps and 1 resize of the
signed-off slice's cells, added or resized 38 cells, and routed every net
again on its guides (0 markers); the touch-up made no swap and the slew
stage found no net to repair. The hold stage (``make eco-slice-hold``,
8 ps margin) read setup +5.5 ps and hold +3.6 ps on sign-off's extraction
of the slew stage's result, added 14 BUFx2 and took hold to +8.3 ps by its
own reading, with 28 nets routed again and 0 markers. ``make
eco-slice-report``: 1,033 instances changed, 1.97% of the start's (limit
3%); the bank loop +8.3 ps at the slow corner (+103.2 before the ECO). The
branch took 3 hours, 07:42 to 10:43 UTC. ``signoff run
signoff/ltm_slice_eco.toml --record`` (10 minutes)::

  SIGNOFF PASS ltm_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - value
   * - setup, SS / TT / FF (func)
     - +5.5 / +104.5 / +142.8 ps
   * - hold, SS / TT / FF
     - +25.1 / +15.2 / +8.3 ps
   * - instances changed (sign-off's count)
     - 2.01% (goal 3%)
   * - port skew, clock skew, clock slew
     - 30.6 ps, 76.4 ps, 49.3 ps
   * - IR drop
     - 0.82% (5.8 mV)
   * - DRC, LVS, frozen
     - 0 violations, pass, pass
   * - cell area, utilisation
     - 6,645.6 um2, 59.1%
   * - power (sustained workload)
     - 99.0 mW

Top ECO
-------

``make top-overflow-eco`` (10:54 to 11:05 UTC) wrote the changed slice's
views and timed the signed-off top on them: setup through the slice pins
+5.5 ps and hold +11.3 ps at the slow corner, setup +226.9 ps and hold
+12.8 ps at the fast one, so it made no swap ("the slices' paths meet
timing on the changed views, so the top is left as it is"). Its
``6_final.odb`` is the signed-off top's byte for byte (SHA-256
``987fba22...``); its GDS is merged with the changed slice's.
``signoff run signoff/ltm_top_eco.toml --record`` (11:05 to 11:53 UTC)::

  ERROR frozen       0 of 1 items passed, 7 s
          error run: frozen.start is the final layout itself
  ERROR goals        2 of 3 items passed, 0 s
          error eco_changed_pct: this run measured no figure cells_added; ...
  SIGNOFF FAIL ltm_top_eco (not signed off): 28 passed; failed: frozen, goals; not applicable: antenna, rebuilt, faults, record

The other 28 groups pass: setup +7.8 / +131.8 / +190.0 ps and hold +8.8
/ +11.7 / +3.0 ps (SS / TT / FF, on the changed slice's views), IR drop
1.82% (12.8 mV), DRC clean in the same 324 windows, LVS, equivalence,
gate-level simulation, mutants, and levels on the slice ECO's PASS. The
change goal takes its figures from the frozen check, so both stop on a
top that the ECO did not change. They stand in ``signoff/pending`` as
``tool:`` rows, and ``make top-eco-unchanged`` (``eco/top_unchanged.py``)
stands in for them: it passes only when start and final are equal byte
for byte, and passed here. Its fault case (``make
top-eco-unchanged-fault``) gave it the changed slice's database as the
final one and then a missing file, and it failed on both. ``--record``
wrote this run's figures into the clone's ``runs/signoff.csv``; they are
not committed, and the file keeps the top ECO of
``runs/top_second_read.rst``.

Flat timing of the ECO
----------------------

``make flat-timing-eco`` (22 minutes) timed the top ECO with the eight
changed slices flat, on the sign-off extraction of each::

  flat_timing PASS (parasitics from SPEF)

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup: worst / ports / slice edges (ps)
     - hold: worst / ports / slice edges (ps)
   * - func, slow
     - +5.4 / +7.8 / +133.3
     - +8.8 / +72.3 / +14.7
   * - func, fast
     - +188.6 / +188.6 / +457.3
     - +1.6 / +1.6 / +10.4
   * - shift, slow
     - +718.9 / +769.4 / +9,245.3
     - +8.8 / +72.3 / +14.7
   * - shift, fast
     - +799.2 / +828.7 / +9,569.3
     - +1.6 / +1.6 / +10.4

The worst hold inside a changed slice is +4.0 ps at FF
(``issue_valid``); before the ECO it was +3.1 ps (``postcard.store[1][92]/SI``
and ``issue_word[0]``), against +8.0 and +8.3 ps in the slice's and the
slice ECO's own sign-off: flat timing still reads hold inside a slice
about 4.3 to 4.9 ps worse than the slice alone, and the margins cover it.

Checks of the changed levels
----------------------------

``make scan-flush-eco``: PASS, 8 chains of 6,613 flip-flops in the changed
slice (longest 828, 37 s) and 68 chains of 57,273 in the changed top
(longest 1,580, 468 s). ``make targets-eco``: PASS, IR drop of the changed
slice and the changed top together 2.65% (at most 3%).

What the run leaves open
------------------------

- ``make top-bands`` fails on the top (above); ``c24ccd3`` mends the
  floorplan, and the top and the top ECO are to be laid out, signed off
  and timed flat again with it.
- The top ECO's ``frozen`` and change goal, two ``tool:`` rows.
- ``make signoff`` has not built these databases; ``signoff run
  --release`` was not run on the top or the top ECO.
- ``eco_rebuild`` is out of ``signoff/pending``: the slice ECO of record
  is now one that ``eco/slice_eco.tcl`` builds as committed.
