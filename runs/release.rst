Release runs, hand-off and a rebuild of the slice ECO
=====================================================

Runs of 2026-12-25 on the databases of record: the signed-off slice
(slice-D with its clock pin repair), the top of run top-L, the slice ECO's
eighth form and the top's ECO on it (commit ``9676fd4``; the release
runs' checkout also held the text changes of this record and of
``signoff/pending``). signoff 1.6d throughout.

Release runs
------------

``signoff run signoff/NAME.toml --release --out
build/signoff/NAME_release`` for each configuration. At a release nothing
may be open, so a pending row no longer makes a failed item open.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - groups
     - time
   * - ``ltm_slice``
     - SIGNOFF PASS (release)
     - 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     - 15 min
   * - ``ltm_slice_eco``
     - SIGNOFF PASS (release)
     - 30 passed; not applicable: antenna, rebuilt, levels, faults
     - 16 min
   * - ``ltm_top_eco``
     - SIGNOFF FAIL
     - 30 passed; failed: drc (rule/M4.W.3, 11,108 markers, the pending
       tool row); not applicable: antenna, rebuilt, faults
     - 79 min (DRC 4,722 s, beside other runs)
   * - ``ltm_top``
     - SIGNOFF FAIL
     - 29 passed; failed: drc (rule/M4.W.3, 11,108 markers, the pending
       tool row); not applicable: frozen, antenna, rebuilt, faults
     - 77 min (DRC 4,374 s, beside other runs)

Both slices' record checks passed (19 and 20 figures within 2% of
``runs/signoff.csv``), and so did the top ECO's (20) and the top's (19). The top
ECO's release run read setup +3.4 ps, hold +6.0 ps and 799.27 mW, as its
recorded sign-off did. Its DRC item is the one of ``runs/top_drc.rst``:
every marker lies on a lone M4 pad of a slice's grid via over a memory's
supply pin, where the kit's memories have no layout and the command draws
their LEF pins only in the slice's own run. The same configuration with
the memories' LEF named under their ``[[macro]]`` entries gave the same DRC
windows (``runs/top_drc.rst``, SRAM LEF named at the top), so naming them
does not change the item.

Hand-off
--------

``make handoff`` ran twice. First at ``9676fd4`` with the text changes
above (4 threads for the views, 67 minutes beside the release runs): the
changed top's LEF and Liberty, flat timing of the eight changed slices
and the changed top (44 minutes, PASS: setup +2.8 ps and hold +2.8 ps,
ports +4.8 / +5.6 ps, slice edges +50.0 / +11.8 ps, the same figures as
the run of commit ``36fc2fe``), the scan shift check (19 minutes, PASS, 68
chains, 56,921 flip-flops, longest 1,580), and every file of the
hand-off table of the integration notes with its SHA-256. ``make
top-bands`` on the changed top with the new LEF then passed: 556,451
routing shapes, none on M6 in a band, and the LEF leaves the four bands
open. The target now runs that check itself, after the views.

Then in a clean clone at ``242271f`` whose ``build`` was the same folder
(47 minutes): the bands check inside the target passed with the same
figures, flat timing passed with the same table (the last 30 lines of its
summary are the same as the first run's), the scan shift check passed (68
chains), and its ``README.txt`` names commit ``242271f`` with no
uncommitted changes, the changed slice's sign-off PASS and the changed
top's OPEN (drc). This is the hand-off of record in ``build/handoff``.

Own targets after the ECO
-------------------------

``make targets-eco`` (new; ``make signoff-eco`` now ends with it) runs
``make targets`` on the changed databases and their ECO sign-off runs:
the top's floorplan, SLVT share (2,545 of 24,894 cells, 10.2%) and supply
layers are met, the changed slice has 1,512 SLVT cells of 49,967 (3.0%),
and the IR drop of both levels together is 2.404% (slice ECO 0.770% on
VDD, top ECO 1.634% on VDD; at most 3%). ``scripts/targets/ir_split.py``
takes the two runs' configuration names as arguments for it; given the ECO
runs under the default names it failed ("not a run of ltm_slice").

Rebuild of the slice ECO
------------------------

To see whether the committed scripts rebuild the eighth form, the slice
ECO ran again from the signed-off slice in a build folder of its own:
``make slice-overflow-eco BUILD=<new folder> ECO_SLICE_START=<signed-off
slice> ECO_SLICE_PARASITICS=<its sign-off extraction> ECO_THREADS=8
ECO_ROUTE_THREADS=12``, the thread counts of the eighth form's stages
(``runs/slice_eco.rst``), which are now the make defaults.

- Synthesis of the patched RTL and the netlist patch: the patch file is
  the same, byte for byte, as the one that the eighth form was made from.
- Layout stage (``eco/slice_eco.tcl``): the same log, and the same DEF
  (placement, netlist and pins) as the eighth form's layout stage. The
  two databases differ in 3,448 bytes: the global route guides of four
  nets of the patch (``net13928`` to ``net13931``, the buffered
  fan-outs of ``overflow_cell_*``) are written in another order. Sorted,
  the 467,454 guides of both databases are the same.
- Detailed routing of the layout stage: the same log up to track
  assignment, which then reported 29,511 / 53,114 wires against 29,428 /
  53,007, and the first iteration left 20,585 markers against 20,485.
  From there the route is another one.

The incremental global route therefore does not repeat its guide order
from run to run, at the same thread count, and detailed routing follows
that order. A rebuild of the ECO by ``make`` gives another layout than the
eighth form of record, which stays the database of record. A first try
at a fix, in a scratch folder on both layout databases: a Tcl session
destroyed each net's guides and created them again in one sorted order
(layer, box, then their flags), keeping each guide's via layer and flags.
Written out again, the two databases still listed the guides of
``net13931`` and the three others in different orders, since the
database lists a net's guides in an order of its own and not in the order
of their creation. The cause is therefore not fixed, and the ECO's scripts
are unchanged.

The rebuild went on through the committed chain without a hand step
(about 4 h 30 min to the slew stage, beside the other runs of the day):

- Layout stage: routed to 0 markers in eight iterations (20,585, 3,405,
  2,821, 172, 23, 8, 8 and 0; the eighth form's: 20,485, 3,532, 2,935, 167,
  31, 12, 6, 14 and 0).
- Timing stage: 31 threshold swaps and 3 resizes in place kept (eighth
  form: 48 and 4), 50 cells added or resized and 9 moved by legalization
  (47 and 8), 109 nets given new guides (107); hold -4.5 ps and -2.0 ps
  left at ``rb_wdata[21]`` and ``[20]`` against the input targets;
  detailed routing on the guides to 0 markers (20,857, 3,479, 2,931, 143,
  13, 3, 3 and 0).
- Touch-up on sign-off's extraction: setup -12.2 ps (eighth form
  -15.1 ps), TNS -19.7 ps, 7 failing endpoints; two threshold swaps
  (``place4638`` to ``BUFx5_ASAP7_75t_SL``, ``place4723`` to
  ``BUFx3_ASAP7_75t_SL``), the four signal pins of the swapped cells kept
  their wires; setup **+5.8 ps**, TNS 0 (eighth form +4.1 ps). Hold against
  the input targets -3.0 ps at ``timestamp[44]`` before and after.
- Slew stage: no pin within 5 ps of the limit, so no net to repair. The
  stage still ran the router, which found no access point at pins of
  ``_03887_`` (as in the eighth form) and ``net5115``, destroyed those two
  nets' wires and routed them again: 141, 104, 100, 33 and 33 markers, then
  27 for some 40 iterations, and its marker repair was running when this
  was written. The stage now writes the database unchanged when there is
  no net to repair (``eco/slice_slew_fix.tcl``; tried on this rebuild's
  touched-up database in a folder of its own: "no net to repair, the
  database is written unchanged", and the final report and GDS steps ran
  on it).

That stage was stopped there, since the committed stage no longer runs
the router in that case. The rebuild's result under the committed chain
is therefore its touched-up database passed through the slew stage's new
path (the database written unchanged) and the final report and GDS steps,
in a folder of its own.

Sign-off of that rebuilt form (``signoff run signoff/ltm_slice_eco.toml
-D odb=<rebuilt>/6_final.odb -D gds=<rebuilt>/6_final.gds``, with the
signed-off slice as the frozen start, 12 minutes): **SIGNOFF PASS
ltm_slice_eco, 30 groups passed** (not applicable: antenna, rebuilt,
levels, faults): setup +5.79 ps and hold +2.36 ps (eighth form +3.97 and
+2.84 ps), 98.03 mW, 301,290 um of wire, the 3% goal at 2.0076% (eighth
form 2.0387%), frozen, DRC, LVS, IR drop, equivalence and gate-level
simulation, and its record check within 2% of the eighth form's figures
in ``runs/signoff.csv``. The synthesis of the patched RTL was the same
file in both build folders.

So the committed scripts rebuild a slice ECO that signs off and matches
the recorded figures within the record check's bounds, but not the
eighth form's layout bit for bit. The top's ECO, flat timing and the
hand-off were not run on the rebuilt form; the eighth form stays the
slice ECO of record.

make signoff from a clean checkout
----------------------------------

From the logs of the runs of record, in series: the slice 2.6 hours from
synthesis to its views, its sign-off 15 minutes; the top 3.6 hours from
synthesis to GDS (detailed routing 2 h 59 min) and about 1.5 hours of
threshold swaps and routed repair, its sign-off 80 minutes; the project's
own checks about 1.5 hours (flat timing 40 to 45 minutes, scan shift of
the top 17 to 19); the slice ECO about 4 hours and its sign-off 15
minutes; the top ECO a few minutes and its sign-off 62 to 80; flat timing
and scan shift of the changed design about 65 minutes. That is about 17
hours, longer than a working session here, and a session that ends stops
every run. Until 2026-12-25 the parts were run by their own targets
(``runs/runs.rst``).

Since ``d5db8bf`` ``make signoff`` runs in resumable steps
(``scripts/step.py``): a step's stamp holds the SHA-256 of the tracked
files but ``runs/`` and of the stamps of the steps before it, which hold
the SHA-256 of their outputs, so the same command in the same checkout
resumes at the first step not done. After the slice's sign-off, the top
and the slice ECO run side by side, and after the top's sign-off, its own
checks and the top ECO. ``make step-check`` holds the step script to 17
cases and kills 6 copies of it with one rule broken each.

Run of record, started: ``make signoff SIGNOFF_FLAGS=--record`` in a clean
clone at ``ea00bb4`` with an empty build folder, from 14:52 UTC on
2026-12-25 (a first start at ``d5db8bf`` was stopped after 12 minutes to
take the touch-up step's output out of its stamp, ``ea00bb4``). Its
slice's synthesis, floorplan and placement came out byte for byte the same
as the slice of record's (``1_2_yosys.v``, ``2_floorplan.odb``,
``3_place.odb``), and its detailed routing left the same marker counts
after each iteration (18,808, 2,817, 2,067, 88, 26, 25, 25, 0). Steps, as
``scripts/step.py`` logged them and as compared afterwards:

- ``slice`` (synthesis to the clock pin repair and the memory supply pads),
  146.8 minutes: its ``6_final.odb`` is the slice of record's byte for
  byte (SHA-256 ``56efb5f062fc...``); its GDS has the same length and
  differs in 864 bytes, all inside the BGNLIB and BGNSTR records, which
  hold the time of writing.
- ``slice-views``, 2.1 minutes: LEF and the three Liberty views the same,
  byte for byte, as the views in the build folder of record, which were
  written after the memory supply pads. Run top-L was built on the views
  before the pads: the same LEF, and Liberty files that differ.
- ``signoff-slice`` (with ``--record``), 10.1 minutes: SIGNOFF PASS, 27
  groups passed (not applicable: lock, frozen, antenna, rebuilt, levels,
  faults, record; ``lock`` has no lock folder to compare in a clean clone),
  setup +4.2 ps, hold +7.3 ps, as recorded.
- Then, from 17:31, the top and the slice ECO side by side. The top's
  synthesis netlist is run top-L's but for the source paths in ``src``
  attributes, and its placement logs are top-L's but for run times. Its
  tree stage's hold repair found 5,070 endpoints against top-L's 5,065,
  since the slice's Liberty is the one after the pads; from there this is
  another top than top-L (first detailed routing iteration 11,895 markers
  against 12,064), which the run's own top sign-off will judge.
- ``eco-slice-layout``, 76.7 minutes: the patch file, the placed
  ``5_eco_place.odb`` and the routed ``6_final.odb`` are the same, byte for
  byte, as those of the slice ECO built by the fixed script above, which
  signed off but for the record.

At 19:50 UTC the top's detailed routing had left 11,895, 1,719, 1,374,
86, 48, 35, 37 and 33 markers after its first eight iterations (top-L:
12,064, 1,960, 1,550, 116, 50, 23, 23, 5) and was in its stubborn-tile
iterations, and the slice ECO's timing stage was in detailed routing.
Side by side the two routers held 33.8 GB and 14.8 GB resident on the
machine's 47 GB, 12 GB were swapped out, and ``vmstat`` showed 60 to 80
MB/s of swap traffic each way with the cores 79% busy: the two branches
fit only with swap here, and ``SIGNOFF_JOBS=1`` avoids that at the cost of
running them one after the other. A session's end stops them; the next
session resumes the run with the same command in the same clone, where
the steps above are skipped on their stamps.

Release runs with the memory supply pads
----------------------------------------

Runs of 2026-12-25 after the memory supply pads (``runs/top_drc.rst``,
"Memory supply pads drawn to stand alone"; code of commit ``01011e6``),
signoff 1.6d. The four sign-off runs with ``--record`` are in that record.
The command refuses ``--release`` and ``--record`` in one run ("CI and
releases compare figures with the record; write it in a run of your
own"), so the release runs came after the recording runs, each in a folder
of its own, ``build/signoff/NAME_release``.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - groups
     - time
   * - ``ltm_slice``
     - SIGNOFF PASS (release)
     - 29 passed; record within bounds
     - 55 min on 2 threads beside the tops' runs
   * - ``ltm_slice_eco``
     - SIGNOFF PASS (release)
     - 30 passed; record within bounds
     - 55 min on 2 threads beside the tops' runs
   * - ``ltm_top``
     - SIGNOFF PASS (release)
     - 30 passed; record within bounds; DRC on the same 324 windows,
       no M4.W.3 marker
     - about 113 min on 6 threads beside other runs
   * - ``ltm_top_eco``
     - SIGNOFF PASS (release)
     - 31 passed; record within bounds; DRC as above
     - about 127 min on 5 threads beside other runs

Every configuration of the project passes ``signoff run --release`` on
its database of record. One ``make signoff`` from a clean checkout has
still not been run (``make_signoff`` in ``signoff/pending``), and the slice
ECO of record is not what the committed scripts build (``eco_rebuild``),
so Release 1.0 is not declared.

Cause of the slice ECO's rebuild difference
-------------------------------------------

Runs of 2026-12-25 of the ECO's layout stage alone (``eco/slice_eco.tcl``,
through ORFS's ``run`` target, each in a scratch folder of its own) from
the signed-off slice before the memory supply pads and the inputs of the
rebuild above (the same patch and start extraction). Compared: each
net's id and name in the stage's database (``5_eco_place.odb``) and the
file's MD5.

.. list-table::
   :header-rows: 1

   * - script
     - threads
     - runs
     - result
   * - as committed before
     - 2
     - 6
     - the same database each time; net ids and names as the eighth form's
   * - as committed before
     - 8
     - 2
     - the same database twice; net ids and names as the rebuild's, so 8
       nets (``net13924`` to ``net13931``) other than the eighth form's
   * - with the fix
     - 2 and 8
     - 2 each
     - the same database, byte for byte, at both thread counts

The eight nets are made by the stage's repair after the patch, and take
the ids that the nets destroyed just before left free, in the order in
which they were destroyed. The stage destroyed the nets that the removed
cells left empty in the order of ``lsort -unique`` on their Tcl object
handles. A handle holds the object's address (in byte order, so the sort
key is its lowest byte), and addresses move with the thread count and with
what else the process allocated. So the nets took other ids, the detailed
router took them in another order, and the route differed: the guide order
noted above was this net order, since a database lists guides net by net.
The fix sorts those nets by name. With it, the layout stage's database no
longer depends on the thread count.

The eighth form of record was made by the script before the fix, so
``make slice-overflow-eco`` now builds another form, and that form's
routing, repair and sign-off have not been run. The eighth form stays the
form of record, and ``eco_rebuild`` stays in ``signoff/pending`` until a
form built by the fixed script is signed off.

Hand-off with the memory supply pads
------------------------------------

``make handoff NUM_CORES=4`` in a clean clone at ``2d3e55b`` whose
``build`` was the folder of record, 61 minutes beside the tops' release
runs: the changed top's views, the bands check (556,451 routing shapes,
none on M6 in a band; the new LEF leaves the four bands open), flat timing
of the eight changed slices and the changed top on both new sign-off
extractions (PASS: setup +2.8 ps, hold +2.8 ps, ports +4.8 / +5.6 ps, slice
edges +50.0 / +11.8 ps, the same figures as before the pads), the scan
shift check (PASS, 68 chains, 56,921 flip-flops, longest 1,580; the
changed slice 8 chains of 6,569), and every file of the hand-off table
with its SHA-256. Its ``README.txt`` names commit ``2d3e55b`` and both
ECO sign-offs' PASS. This is the hand-off of record in ``build/handoff``;
it holds the GDS with the pads.

A slice ECO built by the fixed script
-------------------------------------

``make slice-overflow-eco`` from a clean clone at ``2210d07`` (with the
net order fix) in an empty build folder, from the signed-off slice with
its memory supply pads and that slice's new sign-off extraction, at the
make defaults of 8 and 12 threads, run at the lowest priority beside the
release runs, from 12:00 UTC on 2026-12-25.

- The first try stopped in the netlist patch: ``netlist_patch: z3 could
  not decide 8 endpoints``. Each z3 call has 20 s
  (``ECO_PROOF_TIMEOUT_MS``), and at the lowest priority under a load of
  about 20 that was not enough. An undecided endpoint stops the stage, as
  it must. This is a weakness of ``make signoff`` on a loaded machine: the
  patch stage can stop where a quiet machine decides every endpoint.
- With ``ECO_PROOF_TIMEOUT_MS=120000`` the patch decided every endpoint,
  and its patch file is the same, byte for byte, as the one that the
  eighth form was made from (897 cells added, 29 registers, 8 removed).
- The layout stage then reported setup +4.2 ps and hold +0.4 ps after its
  repair, as the eighth form's did. Its detailed routing ended with 0
  markers (62 minutes). The timing stage's detailed routing was then
  stopped at 90% by the session's end.

The chain was resumed on the next session in the same folder from ``make
eco-slice-timing`` (then ``eco-slice-touchup``, ``eco-slice-slew`` and
``eco-slice-report``, same overrides), 14:36 to 16:02 UTC on 2026-12-25,
beside the slice flow of a ``make signoff``:

- Timing stage (57 minutes): 26 threshold swaps and 3 resizes in place
  kept, hold at all 260 inputs repaired to the signed-off slice's slack
  less 1 ps, 5 hold buffers, 40 cells added or resized; its detailed
  routing ended with 0 markers (eighth form: 48 swaps, 4 resizes, 9 hold
  buffers, 47 cells).
- Touch-up on sign-off's extraction: 5 threshold swaps. Slew stage: no
  pin over 315 ps, database written unchanged. Supply pads: 6,500
  present, 0 added.
- Report: 1,021 instances changed of 51,454, 1.98% (979 added, 8 removed,
  34 resized, 0 moved; eighth form 2.04%); setup +4.2 ps and the bank
  loop +4.3 ps at the slow corner on the final report's extraction
  (eighth form +4.1 ps).

Its sign-off (``signoff run signoff/ltm_slice_eco.toml -D
odb=<fixed>/6_final.odb -D gds=<fixed>/6_final.gds``, from a checkout at
``ea00bb4`` whose ``build`` holds the signed-off slice, 18 minutes; its
ECO synthesis is the same netlist as the one there but for the source
paths in ``src`` attributes) passed every group of the design (setup
+4.2 ps, hold +3.6 ps, IR drop 0.774%, cell area 6,545.2 um2): DRC, LVS,
slack, clocks, electrical, frozen, equivalence, gate-level simulation,
IR drop, power, routing, goals and the rest, 29 in all. The ``record``
check failed on one item, ``eco_changed_pct: 1.9843, recorded as 2.0387
(within 0.0408)``: ``runs/signoff.csv`` holds the eighth form's figure,
and this is another layout. So the verdict is SIGNOFF FAIL on the record
alone. The form that the fixed script builds becomes the one of record
only through a sign-off with ``--record``, which the ``make signoff`` run
below does.
