Top and ECOs of the second read path
====================================

The top, the slice ECO and the top ECO of the mended bank (RTL of
``279e367``), built on the slice of the trim round
(``runs/slice_second_read_layout.rst``, "Slice of the trim round").

How the run was made
--------------------

In a clean clone of ``5beba1d`` whose build folder was a copy of the trim
trial's (the top's and the ECO's folders removed), the steps of ``make
signoff`` after ``signoff-slice`` ran by hand, with the commands of the
``Makefile``: ``make top-timing-fix`` and then ``signoff run
signoff/ltm_top.toml --record``, and beside it ``make eco-slice-layout``,
``eco-slice-timing``, ``eco-slice-touchup``, ``eco-slice-slew`` and
``eco-slice-report``, then ``signoff run signoff/ltm_slice_eco.toml
--record``. Each branch had 8 threads (12 in the ECO's routing scripts) on
the machine's 15 cores. ``make signoff`` has not run at this commit.

Top
---

From 01:23 UTC on 2026-12-27: synthesis to detailed placement 6 minutes,
the tree 4, global route 9 (no overflow; after its repair setup -17.8 ps
at ``u_packer/keep[2]``, 91 hold buffers), detailed routing 83 minutes
(35 iterations, 11,587 markers after the first, 0 at the end; beside the
slice ECO's routing), final report 6 minutes. The threshold swap stage
(``vt_fix``) read setup -4.3 ps and hold -6.8 ps on sign-off's extraction
and made 8 swaps for setup, 7 for slew and 19 for hold; its sign-off check
then passed (setup +8.4 ps, hold +1.5 ps), so the routed repair did not
run. On the views of the run at ``ecceafa`` the same check had failed by
68.3 ps on the slices' inputs.

``signoff run signoff/ltm_top.toml --record`` (43 minutes, DRC 40 of
them)::

  SIGNOFF PASS ltm_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - value
   * - setup, SS / TT / FF (func)
     - +8.4 / +132.5 / +186.6 ps
   * - hold, SS / TT / FF
     - +11.8 / +10.3 / +1.5 ps
   * - port skew, clock skew, clock slew
     - 27.3 ps, 70.9 ps, 45.9 ps
   * - IR drop
     - 1.82% (12.7 mV)
   * - DRC
     - 0 violations in 324 of the die's 1,617 windows
   * - LVS, equivalence, gate-level simulation, mutants
     - pass
   * - cells, cell area, utilisation
     - 23,867 placed, 3,586.2 um2, 88.1% (with the slices)
   * - power (sustained workload)
     - 804.1 mW (789.9 of it in the slices)

``--record`` wrote its figures to ``runs/signoff.csv``, committed with
this record. The top is timed on the slice's Liberty views; the hold of
+1.5 ps at FF is on those views.

.. image:: ltm_top_second_read_route.png

Picture: ``make top-route-picture`` of the signed-off
``timingfix/6_final.odb`` (eight slices in two rows, the spine's M6 wires
between them, the head region at the east edge).

Slice ECO
---------

``make eco-slice-layout`` patched the netlist (6,564 registers paired by
name, 34 by function, 29 new, 0 removed) and routed it, 65 minutes;
``eco-slice-timing`` kept 8 threshold swaps of the signed-off slice's cells,
added or resized 60 cells, destroyed every routed wire and routed again on
the guides (0 markers), 58 minutes; the touch-up made 1 threshold swap and
the slew stage found no net to repair. Its sign-off::

  FAIL  slack        34 of 36 items passed, 365 s
          fail hold/func/FF: -0.00068 ns (at least 0), g_bank[2].collision_queue.entry[1][7]$_DFFE_PP_/QN to g_bank[3].histogram_bank.fetch_forced$_DFF_P_/SI; 1 of 13905 endpoints miss, by 0.00068 ns in all
  SIGNOFF FAIL ltm_slice_eco (not signed off): 27 passed; failed: slack; not applicable: lock, antenna, rebuilt, levels, faults, record

The same miss in shift mode. The timing stage had read +2.0 ps of worst
hold by its own reading before it routed every net again on its guides;
no later stage repaired hold.
``eco/slice_hold_fix.tcl`` (``make eco-slice-hold``, after the slew
stage) now repairs hold on sign-off's extraction of the slew stage's
result to 2 ps with the resizer, routes only the new cells' nets again and
repairs the router's markers. On this ECO it read the same -0.7 ps at the
same pin and added one BUFx2 (``hold15267``), hold +2.3 ps and setup
+2.1 ps by its own reading, 2 nets routed again.
Its routing over the whole slice took 8 iterations to 0 markers (about
20 minutes beside flat timing). ``make eco-slice-report`` then read
1.99% of the start's instances changed (1,025 added, 8 removed, 9
resized, none moved; limit 3%) and the bank loop at +11.3 ps at the slow
corner (+103.2 before the ECO), and ``signoff run
signoff/ltm_slice_eco.toml --record`` (9 minutes)::

  SIGNOFF PASS ltm_slice_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - value
   * - setup, SS / TT / FF (func)
     - +2.7 / +98.5 / +137.2 ps
   * - hold, SS / TT / FF
     - +23.5 / +10.7 / +2.4 ps
   * - instances changed (sign-off's count)
     - 2.03% (goal 3%)
   * - port skew, clock skew, clock slew
     - 31.4 ps, 77.6 ps, 48.1 ps
   * - IR drop
     - 0.82% (5.8 mV)
   * - DRC, LVS, frozen
     - 0 violations, pass, pass
   * - cell area, utilisation
     - 6,643.9 um2, 59.1%
   * - power (sustained workload)
     - 99.0 mW

``--record`` wrote these figures to ``runs/signoff.csv``; the failing
run's figures, which the same file had held, are not committed. The
slice ECO's hold of +2.4 ps at FF is below flat timing's offset of about
4.9 ps (above), so flat timing of the changed top may miss hold inside
the changed slices as it did inside the slices.

Top ECO
-------

``make top-overflow-eco`` (11 minutes, from 04:52 UTC) wrote the changed
slice's views and timed the signed-off top on them: the slow corner's setup
through the slice pins read -11.8 ps, and 4 threshold swaps
(``hold11371`` and ``hold12318`` to HB4xp67 SLVT, ``input4786`` and
``input4845`` to HB3xp67 SLVT; their 8 signal pins keep their wires) took
it to +4.1 ps, hold through the slice pins +11.9 ps (SS) and +12.9 ps
(FF). ``signoff run signoff/ltm_top_eco.toml --record`` (39 minutes, most
of them in DRC)::

  SIGNOFF PASS ltm_top_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

Setup +8.4 ps, hold +11.9 / +10.3 / +1.5 ps (SS / TT / FF, on the changed
slice's views), 0.015% of the top's instances changed, IR drop 1.82%, DRC
clean, frozen, levels (on the slice ECO's sign-off) and goals pass.
``--record`` wrote the figures to ``runs/signoff.csv``.

``make flat-timing-eco`` (23 minutes) then timed the changed top with the
eight changed slices flat, on sign-off's extraction of each::

  flat_timing: hold misses by 2.5 ps in func at fast (g_slice[0].u_slice/g_bank[2].collision_queue.entry[0][5]$_DFFE_PP_/QN to g_slice[0].u_slice/g_bank[2].histogram_bank.issue_word[3]$_DFF_P_/D)
  flat_timing: hold misses by 2.5 ps in shift at fast (the same path)
  flat_timing FAIL: 2 problems

Setup +2.7 ps (SS), hold +12.6 ps at SS and -2.5 ps at FF (TNS -14.1
ps), ports +1.5 ps and slice edges +11.0 ps of hold at FF. The slice ECO's
sign-off read ``issue_word[3]`` at +2.3 ps: the same offset as before the
ECO (next section).

Flat timing of the top and the slice
------------------------------------

``make flat-timing`` (``FLAT_JOBS=2``, 21 minutes beside the ECO's hold
stage) timed the signed-off top with the eight signed-off slices flat, on
sign-off's extraction of each level::

  flat_timing: hold misses by 1.5 ps in func at fast (g_slice[0].u_slice/g_bank[2].collision_queue.entry[0][8]$_DFFE_PP_/QN to g_slice[0].u_slice/g_bank[2].histogram_bank.issue_word[6]$_DFF_P_/D)
  flat_timing: hold misses by 1.5 ps in shift at fast (the same path)
  flat_timing FAIL: 2 problems

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup: worst / ports / slice edges (ps)
     - hold: worst / ports / slice edges (ps)
   * - func, slow
     - +5.5 / +6.3 / +148.8
     - +12.6 / +68.7 / +15.2
   * - func, fast
     - +186.6 / +186.6 / +460.5
     - -1.5 / +1.5 / +11.4
   * - shift, slow
     - +718.1 / +765.7 / +9,260.8
     - +12.6 / +68.7 / +15.2
   * - shift, fast
     - +798.7 / +827.0 / +9,572.5
     - -1.5 / +1.5 / +11.4

The misses are inside the slices, at the fast corner: -1.5 ps at
``issue_word[6]`` (11 endpoints in each slice), -1.0 ps at
``postcard.store[1][92]/SI``, -0.2 ps at ``postcard.pick_sojourn[17]/SI``
and ``postcard.pick_timestamp[29]``. The slice's own sign-off read the same
paths with +3.3, +3.9, +4.6 and +4.7 ps, and +5.1 ps where flat timing
read +0.2: flat timing reads hold inside the slice 4.8 to 4.9 ps worse than
the slice alone on every one of them. The slice's repair round kept a
5 ps hold margin on its own extraction, and routing left +3.3 ps; the
slice needs about 5 ps more than flat timing's offset. The ports and the
slices' edges pass (the top's repair keeps its margins there,
``runs/top_fourth_run.rst``).

Trial of a 10 ps hold margin: the slice's repair round
(``flow/ltm_slice/timing_repair.tcl``) ran again on the trim round's
result and its extraction, in a scratch clone with
``TIMING_REPAIR_HOLD_MARGIN=10`` (11 threads, 2026-12-27 04:41 to 05:15
UTC). It read setup -25.2 and hold -25.1 ps as before, repaired them to
+6.7 and +10.4 ps with 98 cells added and 4 resized, routed 173 nets again
(0 markers), and sign-off ``--only parasitics,slack,clocks,electrical``
passed: setup +6.8 ps (SS), hold +8.0 / +17.8 / +28.3 ps (FF / TT / SS),
port skew 32.1 ps. At FF it read ``issue_word[6]`` at +13.9 ps,
``postcard.store[1][92]/SI`` at +8.0, ``pick_sojourn[17]/SI`` at +15.8
and ``pick_timestamp[29]`` at +14.1. The flow's margin is now 10 ps
(``SLICE_TIMING_REPAIR_HOLD_MARGIN``), and the slice ECO's hold stage's 8
ps (``ECO_HOLD_FIX_MARGIN``, not run with 8). No slice, top or ECO with
these margins has been built through sign-off or timed flat.
