Top and top ECO with the M6 bands kept clear
============================================

The top laid out again with the floorplan of ``c24ccd3``, which removes the
head rows whose edge rail lies within 0.054 um of an M6 band, so that no
grid shape reaches into a band (``runs/hold_margin_signoff.rst``, "The
top's own checks"), and the top ECO on it. The slice, its views and the
slice ECO are those of ``runs/hold_margin_signoff.rst``; they were not
built again.

How the run was made
--------------------

On 2026-12-27, in a clone of ``c24ccd3`` beside the project's locked
limits. Its build folder held the slice's final database, GDS, views and
sign-off, and the slice ECO's layout and sign-off, copied from the build
of ``runs/hold_margin_signoff.rst``. The top's flow files were brought to
``735d297`` as they changed (``flow/ltm_top/timing_fix.tcl``,
``flow/ltm_top/top.mk``, ``flow/ltm_top/route_markers.tcl``); no other
file that a step reads differs between the two commits but
``eco/physical.mk`` and ``eco/top_unchanged.py``, which hold ``make
top-eco-unchanged``. The steps of ``make signoff`` from the top on ran by
hand with the commands of the ``Makefile``, 8 threads a stage: ``make
top-timing-fix``, ``signoff run signoff/ltm_top.toml --record``, then side
by side ``make top-overflow-eco`` with its sign-off, ``make
flat-timing-eco``, ``scan-flush-eco`` and ``targets-eco``, and ``make
top-views`` and ``make own-checks``. The top's placement, tree and
detailed routing (83 minutes, 0 markers) ran earlier the same day in the
same clone (11:19 to 13:20 UTC, where the run stopped for want of the
slice's GDS in its build folder), on the synthesis and floorplan of the
floorplan trial of ``c24ccd3``; they were not run again.
A ``make signoff`` from a clean checkout of ``709bef7`` ran beside these
at the lowest priority (last section).

The top's routed repair
-----------------------

The threshold swap stage (``vt_fix``) read setup +8.8 ps and hold -29.8 ps
on sign-off's extraction of the routed top, and made 0 swaps for setup, 7
for slew and 22 for hold, which left hold at -17.4 ps (exp_tready into
``u_packer/keep[2]``) and one slew 1.07 ps over the limit. Its check
(sign-off's parasitics, slack and electrical groups) failed, so the routed
repair ran. The top before it (``runs/hold_margin_signoff.rst``) had read
hold -6.6 ps there: here the head's clock branch got three trim buffers at
the tree stage, one more than before, and its registers are clocked about
10 ps later at FF against the ports' reference register.

Three forms of the routed repair ran on that database:

- As it stood at ``c24ccd3``, ``repair_timing -hold`` stopped with
  RSZ-3009 ("insertBufferBeforeLoads: no loads specified") on a station
  net whose one load is a register: the stage held every register
  do-not-touch so that none would change its master, and the resizer then
  has no load to buffer. ``2adea3e`` releases the registers for hold
  repair and sets every register master dont_use instead.
- With that, hold repair (60 buffers, with ``-allow_setup_violations``)
  took setup to -71.1 ps at ``u_packer/keep[0]``: it put its buffers for
  exp_tready on the port's shared fanout. Setup repair's 42 threshold
  swaps then left hold at -22.1 ps. The run was stopped before routing.
- ``709bef7`` gives each register pin that misses the hold target one
  buffer on its own net first, the fastest of BUFx2 (SLVT, LVT) and HB1 to
  HB4 that meets the target while the pin keeps 5 ps of setup, else the
  one that splits the shortfall between hold and setup, and no longer lets
  the resizer's hold repair cost setup. It put 61 buffers on register
  pins: HB2 on ``u_packer``'s ``keep[2]``, ``keep[3]``, ``beat_sent``,
  ``exp_tvalid`` and ``export_stall``; HB1 on two and BUFx2 (SLVT) on 19
  of ``u_time_dist``'s timestamp registers; HB2 on two and BUFx2 (SLVT) on
  35 pins of the ``east_pc_data`` registers of stations 1 and 3 (27 D,
  8 SI). It read hold -2.3 ps and setup +4.0 ps on ``keep[2]``, whose
  window is 24 ps in the flow's port budgets; the resizer's hold repair
  then added nothing. 62 cells were added or moved and 124 nets routed again. Two
  forms of the pass crashed in a trial before this one (a trial buffer
  taken out again, by the database and by ``remove_buffers``, left
  ``repair_timing -hold`` to crash in the graph's levelization), so a pin
  is tried once.

The routed repair's detailed route (64 iterations) ended with 19 markers:
18 M1 and M2 spacing markers and one M2 short, on clock gate nets of
stations 0 and 1 and their neighbours, beside the new buffers. That
database gave SIGNOFF PASS (29 groups; setup +3.6 ps, hold +5.1 ps), its
DRC drawing 324 of the die's 1,617 windows, none of them on a marker.
``735d297`` adds the ``route_markers`` stage, which destroys the wires of
every signal net that a marker names and routes them on their guides
again, and stops the flow if markers remain. Run on that database (15:37
to 16:06 UTC, beside other runs), it rerouted 13 nets: 169, 109, 109 and
then 0 markers in four iterations. The grid clean-up then removed no
patch, and the final report and GDS followed.

Top
---

``signoff run signoff/ltm_top.toml --record`` on the top after the
``route_markers`` stage (16:10 to 16:52 UTC)::

  SIGNOFF PASS ltm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - value
   * - setup, SS / TT / FF (func)
     - +3.7 / +135.4 / +194.3 ps (worst: exp_tready to
       ``u_packer/keep[2]`` at SS)
   * - hold, SS / TT / FF
     - +18.1 / +13.1 / +5.3 ps (worst: exp_tready to ``u_packer/keep[3]``
       at FF)
   * - port skew (clk, FF), clock slew
     - 34.8 ps (at most 44.4), 48.6 ps (at most 60)
   * - IR drop
     - 1.82% (12.7 mV) on VDD, 1.76% on VSS
   * - DRC
     - 0 violations in 324 of the die's 1,617 windows
   * - LVS, equivalence, gate-level simulation, mutants
     - pass
   * - cells, cell area, utilisation
     - 24,786 placed, 3,706.7 um2, 88.1% (with the slices)
   * - power (sustained workload)
     - 804.4 mW (790.0 of it in the slices)

``signoff run signoff/ltm_top.toml --release`` on the same database
(``--out build/signoff/ltm_top_release``, 16:53 to 17:29 UTC) then gave
SIGNOFF PASS with 30 groups, the record check among them.

The top is timed on the slice's Liberty views. Against the top of
``runs/hold_margin_signoff.rst`` (setup +8.5 ps, hold +3.0 ps) setup is
4.8 ps lower and hold 2.3 ps higher: the routed repair's private buffers
on ``keep[2]`` and ``keep[3]`` spend the port window's setup on hold.

.. image:: ltm_top_band_route.png

Picture: ``make top-route-picture`` of the signed-off
``timingfix/6_final.odb``.

The top's own checks
--------------------

``make top-views`` then ``make own-checks`` after the top's sign-off
(16:52 to 17:11 UTC, beside the top ECO's checks), all PASS:

- ``make scan-flush-slice``: 8 chains shift, 6,584 flip-flops, longest
  823.
- ``make scan-flush-top``: 68 chains, 57,041 flip-flops, longest 1,580
  (309 s).
- ``make flat-timing``: PASS (below).
- ``make top-bands``: the top's ``6_final.odb`` and its new LEF keep the
  four M6 bands open (27.026 to 42.226, 45.394 to 60.594, 141.906 to
  157.106 and 160.274 to 175.474 um). On the top before (same slice, the
  floorplan before ``c24ccd3``) the check failed with 8 shapes 1 nm into two
  bands.
- ``make reset-x``: PASS in its three tests.
- ``make targets``: the top's floorplan, SLVT share (2,321 of 24,786
  cells, 9.4%) and layer targets met; the slice 1,511 SLVT cells of 49,851
  (3.0%); IR drop of the slice and the top together 2.73% (at most 3%).

The same checks, run on the top before the ``route_markers`` stage, also
passed.

Top ECO
-------

``make top-overflow-eco`` (16:11 to 16:17 UTC) wrote the changed slice's
views and timed the signed-off top on them: setup through the slice pins
+6.1 ps and hold +26.6 ps at the slow corner, +218.6 and +13.5 ps at the
fast one. The slices' paths met, so it made no swap, and its
``6_final.odb`` is the top's byte for byte; its GDS is the top's merged
with the changed slice's. ``signoff run signoff/ltm_top_eco.toml
--record`` (16:17 to 16:52 UTC)::

  SIGNOFF FAIL ltm_top_eco (not signed off): 28 passed; failed: frozen, goals; not applicable: antenna, rebuilt, faults, record

- ``frozen``: "frozen.start is the final layout itself", as on
  2026-12-27 before (``runs/hold_margin_signoff.rst``, "Top ECO"): the
  check does not run when the ECO leaves the database as it was.
- ``goals``: the change goal (``eco_changed_pct``) has no figures, since
  they come from ``frozen``; the slice rate (4) and postcard latency (11
  cycles) goals pass.
- Every other group passes: setup +3.7 ps (SS), hold +5.3 ps (FF), the
  same paths as the top's; IR drop 1.82% (VDD) and 1.77% (VSS); DRC 0
  violations in 324 windows; LVS, levels on the changed slice's sign-off,
  equivalence, gate-level simulation and mutants.

Both stay ``tool:`` rows in ``signoff/pending``; ``make
top-eco-unchanged`` stands in (below). The figures of this run are not
copied to ``runs/signoff.csv``.

Flat timing
-----------

``make flat-timing`` on the signed-off top and slice, on sign-off's
extraction of each (989 s)::

  flat_timing PASS (parasitics from SPEF)

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup: worst / ports / slice edges (ps)
     - hold: worst / ports / slice edges (ps)
   * - func, slow
     - +2.1 / +3.7 / +67.2
     - +18.1 / +74.3 / +20.5
   * - func, fast
     - +178.9 / +178.9 / +419.5
     - +0.9 / +5.3 / +5.7
   * - shift, slow
     - +707.7 / +753.2 / +9,179.2
     - +18.1 / +74.3 / +20.5
   * - shift, fast
     - +793.2 / +821.5 / +9,531.5
     - +0.9 / +5.3 / +5.7

The worst setup (+2.1 ps) and hold (+0.9 ps) lie inside slice 6
(``reset_n`` to the scanner's clock gate enable; a collision queue entry
to ``issue_word[0]``). With the top of ``runs/hold_margin_signoff.rst``
they were +5.5 and +1.6 ps; the slices' clock pins sit at other arrivals
in this top's tree.

``make flat-timing-eco`` on the top ECO and the eight changed slices
(1,057 s)::

  flat_timing PASS (parasitics from SPEF)

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup: worst / ports / slice edges (ps)
     - hold: worst / ports / slice edges (ps)
   * - func, slow
     - +2.7 / +3.7 / +65.2
     - +17.9 / +72.5 / +19.8
   * - func, fast
     - +178.9 / +178.9 / +417.9
     - +1.8 / +5.3 / +4.4
   * - shift, slow
     - +707.7 / +753.2 / +9,177.2
     - +17.9 / +72.5 / +19.8
   * - shift, fast
     - +793.2 / +821.5 / +9,529.9
     - +1.8 / +5.3 / +4.4

``make scan-flush-eco``: PASS, 8 chains of 6,613 flip-flops in the changed
slice, 68 chains of 57,273 in the changed top. ``make targets-eco``: the
changed top meets its floorplan, SLVT and layer targets, the changed slice
has 1,529 SLVT cells of 50,859 (3.0%), and the IR drop of both levels
together is 2.65% (at most 3%). ``make top-eco-unchanged``: PASS, start
and final ``6_final.odb`` have the same SHA-256 (``ccb00b7b...``); its
fault case fails on the changed slice's database and on a missing one.
(The clone's ``eco/physical.mk`` and ``eco/top_unchanged.py`` were brought
to ``735d297`` for these two targets.)

Hand-off
--------

After this record's first form landed (``076e4d6``), the clone was checked
out at that commit with nothing changed, and ``make handoff`` ran in it
(17:30 to 17:50 UTC): the changed top's views, ``make top-bands`` on the
changed top and its new LEF (0 of its 538,528 routing shapes on M6 in a
band), ``make flat-timing-eco`` again (PASS) and ``make scan-flush-eco``
again (PASS), then the files. From its ``README.txt``::

  Written by make handoff on 2026-12-27 17:50 UTC in a checkout at commit 076e4d6.
  Sign-off of the changed slice: PASS in build/ltm_slice_eco/signoff/report.json
  Sign-off of the changed top: FAIL (frozen error, goals error) in build/ltm_top_eco/signoff/report.json
  Flat timing: flat_timing PASS (parasitics from SPEF)
  Scan chains: scan_flush PASS: 68 chains shift, 57273 flops, longest 1580, 282 s in all

The hand-off (560 MB, in the clone's ``build/handoff``) is not kept in the
repository. SHA-256 from its ``MANIFEST.sha256``: ``ltm_slice.gds``
``1f915a50...``, ``ltm_top.gds`` ``3a36585a...``; of the manifest itself
``932c4d31...``. The changed top's sign-off verdict in it is the FAIL of
the two ``tool:`` rows above.

Clean ``make signoff`` at ``709bef7``
-------------------------------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=2 NUM_CORES=8`` from a
clean clone of ``709bef7`` with an empty build folder, at the lowest
priority beside the runs above, from 14:17 UTC. Its ``slice`` step (``make
slice-clock-fix``) took 221.6 minutes, its ``slice-views`` step followed,
and its ``signoff-slice`` step (18:00 to 18:08 UTC) gave::

  SIGNOFF PASS ltm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +6.8 ps and hold +8.0 ps. Its ``6_final.odb`` and the four
views (LEF, slow, typical and fast Liberty) have the same SHA-256 as those
of the slice of record (``runs/hold_margin_signoff.rst``); its GDS differs
from that slice's in 876 bytes, all in the date fields of the BGNLIB and
145 BGNSTR records. So the slice of record is what ``make signoff``
builds. The run then started the ``top`` and ``eco-slice-layout`` steps
side by side; it stops with the session. ``709bef7``'s top stage has no
``route_markers`` stage, so its top is not the top of record.
