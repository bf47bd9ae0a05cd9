Slice layout of the second read path
====================================

The first layout of the mended bank (RTL of ``279e367``) missed sign-off.
The slice flow ran from RTL to GDS on 2026-12-26 in a clean clone at
``d470d3c`` (10:34 to 11:49 UTC, 8 threads). ``make signoff
SIGNOFF_FLAGS=--record`` then ran in the same clone at ``d288361``, whose
RTL and flow files are those of ``d470d3c``, so the flow's stages were up
to date by their files' dates. Its ``slice`` step ran the clock pin repair
and the memory supply pads (17.5 minutes), ``slice-views`` took 1.4
minutes, and ``signoff-slice`` stopped the run after 7.6 minutes::

  FAIL  electrical   7 of 13 items passed, 120 s
  FAIL  slack        29 of 36 items passed, 123 s
  FAIL  clocks       5 of 10 items passed, 303 s
  SIGNOFF FAIL ltm_slice (not signed off): 24 passed; failed: slack, clocks, electrical

DRC, LVS, IR drop (0.71%), equivalence, gate-level simulation, bench,
coverage and mutants passed. The figures that ``--record`` wrote to
``runs/signoff.csv`` in that clone are of a failed run and were not
committed.

.. list-table::
   :header-rows: 1

   * - item
     - limit
     - worst
     - where
   * - setup, func, SS
     - 0 ps
     - -29.3 ps, 52 endpoints
     - ``event_in.smp_valid[2]`` to ``postcard.pick_port[1]``
   * - hold, SS / TT / FF
     - 0 ps
     - -61.9 / -97.1 / -119.1 ps (3 / 20 / 38 endpoints)
     - ``quantile_table.p99_copy[123][1]`` to ``quantile_table.copy_value[3]/SI``
   * - port skew
     - 44.4 ps
     - 61.7 to 64.3 ps, 42 of 438 port registers
     - ``event_in.lane_timestamp[10]``
   * - clock slew at leaf inputs
     - 320 ps
     - 488 to 510 ps, 6 pins
     - ``clkbuf_leaf_18_quantile_table.gated_clk/A`` and its neighbours
   * - clock slew at register pins, TT
     - 60 ps
     - 87 ps, 1 pin
     - ``quantile_table.p99_copy[12][0]/CLK``

Cause
-----

Four clock nets took long detours in global routing. The worst,
``clknet_2_2_0_quantile_table.gated_clk``, drives five leaf buffers from a
buffer at the quantile table's west edge, while the leaves stand east of
the table. Its pins span 49 um, and it was routed over 285 um (140 um of
M4, 144 um of M5 and 53 VIA45), down past the bank macros and back. That
leaf buffer's delay was 245.9 ps against 34.5 ps for a leaf of the same
tree, so the quantile table's registers behind it were clocked 250 ps
late and their scan inputs missed hold. ``clknet_2_2_0_clk_regs`` (334 um
for 84 um of pin span), ``clknet_leaf_21_quantile_table.gated_clk`` (127
for 42) and ``clknet_2_0_0_postcard.gated_clk`` (247 for 100) are the
others. The port registers behind ``clknet_2_2_0_clk_regs`` give the port
skew.

The global router needed 23 extra congestion iterations to remove
overflow. Its report after the fifth puts most of the overflow in the
strip between the middle bank macros and the quantile table (x 80 to 100
um, y 55 to 75 um, horizontal): the table blocks M1 to M4, so east-west
wiring of the slice's north half passes either through that 6 um strip on
M2 and M4 or over the table on M6. Clock nets may not use M2 and M3 there
(``MIN_CLK_ROUTING_LAYER`` is M4). The bank's new grant and sweep wiring
runs through the same strip (``second_word`` of bank 1 is among the
overflow's nets).

The setup miss has another cause. Global route's hold repair put ten
buffers on the path to ``postcard.pick_port[1]`` while that register hung
on a leaf buffer 78.8 um away, whose clock came late. The clock pin repair
then moved the register to a leaf 4.9 um away, and the buffers stayed.

A trial on the routed database destroyed the three worst clock nets'
wires and routed them again with the global router's incremental mode (a
pin moved off and back, so that the router took each net afresh). It gave
the same 285 um route, so the strip is full at the layout's final usage
and no local reroute mends it.

Fix
---

Three trial runs from the same synthesis, each in a scratch clone with
its own build folder, were judged at global route by the congestion
iterations and by each clock net's global route against the span of its
pins (a net counts as detoured when its guides spread beyond 1.5 times the
pins' span and 10 um).

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result at global route
   * - A
     - routability-driven global placement
     - 15 extra iterations and counting, hold repair at -91 ps after 430
       rounds; stopped
   * - B
     - global route derating of M2 to M6 at 0.15 in place of the
       platform's 0.25 (a ``PRE_GLOBAL_ROUTE_TCL``, since the platform's
       setting is stored at floorplan), from the same tree
     - 11 extra iterations, no detoured clock net (3 in the failed run),
       hold repair met its 20 ps margin with 874 buffers, setup +0.3 ps;
       stopped in detailed routing once C was under way
   * - C
     - B, and the registers far from their leaf moved at the tree stage
       before its repair
     - 11 extra iterations, one clock net beyond the bound
       (``delaynet_6_clk``, 64 um for 32), hold repair stopped at -88.2 ps
       (``g_bank[2].collision_queue.fill[0]/SI``) from 905 endpoints at
       the start against B's 658; stopped in detailed routing, since the
       run of record below repeats it

The flow of ``6508dab`` makes both changes of C
(``flow/ltm_slice/pre_global_route.tcl``, ``flow/ltm_slice/far_registers.tcl``
in ``post_cts.tcl``). The tree stage now moves the same two registers
that the clock pin repair moved before (``postcard.pick_port[1]`` from a
leaf 78.8 um away, ``g_bank[2].histogram_bank.fetch_word[2]`` from 48.2
um). The clock pin repair stays after routing for any register that a
later stage moves; it has not yet run on this flow.

Run of record at ``6508dab``
----------------------------

``make signoff SIGNOFF_FLAGS=--record`` started at 13:43 UTC in a clean
clone at ``6508dab`` (8 threads). Its synthesis, floorplan and placement
are those of the first run, and its tree and global route those of trial
C. The detailed router found the lighter derating much harder than the
first run did. Markers after each iteration:

.. list-table::
   :header-rows: 1

   * - run
     - global route derating
     - markers after each detailed routing iteration
   * - first run (``d470d3c``)
     - 0.25
     - 19,186, 3,549, 2,922, 245, 36, 4, 4, 0 (39 minutes)
   * - run of record (``6508dab``)
     - 0.15
     - 22,501, 5,773, 4,494, 1,276, 960, 848, 850, 705, 701, 425, 342, 340, 241, 198, 182, 166, 102, 102, 102, 102, 99, 68, 67, 67, 67 after 25 iterations (about 105 minutes), the run still going at 16:02

The lighter derating took the detour out of global routing but left the
detailed router with more work than it could clear quickly: after 25
iterations it was holding at 67 markers, where the first run reached 0
after 8. The working session ended with the run in detailed routing, so
this layout has no clock pin repair, views or sign-off. A next run
should keep the platform's derating where the router converges and lift
it only where the clock nets need room, or repair the last hold and
setup misses on the routed database. A hold repair stage of that kind
(the resizer on sign-off's SPEF, new buffers placed with every other
cell locked, every net routed again on its guides, as the ECO's timing
stage does) was tried from a scratch script on the first run's routed
slice: on sign-off's extraction, with the new nets not yet extracted, the
resizer read hold going from -119.1 to +10.3 ps with 240 buffers, and
the stage's detailed routing was stopped after two iterations (19,559
and 3,381 markers) to free the machine. That script is not in the
repository.

.. image:: ltm_slice_second_read_route.png

Picture: ``make slice-picture`` of the clock-repaired ``6_final.odb`` of
the first run (``d288361``).

Not run
-------

The slice views of the first layout were written, but no top, ECO, flat
timing or hand-off was built on them, since the slice missed sign-off.
The run at ``6508dab`` reached no sign-off.

Second run: the macro row lowered
---------------------------------

The congestion that detoured the clock nets sat in the passage between
the macro row and the quantile table, 6.1 um high with the row centred.
East-west wiring of the north band crosses the middle of the slice only
there, on M2 and M4, or over the table on M6, since the table blocks M1
to M4. Three trials ran on 2026-12-26 from the synthesis of the run at
``6508dab`` (RTL unchanged), each in a scratch clone of ``87e8852`` with
its own build folder, and were judged at global route as before. All
three keep the tree stage's far-register moves of ``6508dab``.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - V3
     - row centred; derating 0.25 on M2 and M3, 0.15 on M4 to M6 (the
       clock layers), from the tree of the run at ``6508dab``; 4 threads
     - 12 extra congestion iterations; global route's hold repair stuck
       at -65.0 ps (``g_bank[2].collision_queue.entry[0][0]/SI``) after
       340 rounds; stopped
   * - V2
     - row 8 um below the table (1.9 um south of centre), derating 0.25;
       4 threads to global route, 11 in detailed routing
     - 6 extra iterations, no detoured clock net, setup +0.5 ps, hold
       repair met its 20 ps margin (400 endpoints, 415 buffers); detailed
       routing 16,855, 2,536, 2,101, 71, 26, 20, 0 markers in 34 minutes;
       the final report then stopped on PSM-0069: the memories' VDD pins
       and M5 straps reached no VDD strap
   * - V1
     - row 12 um below the table (5.9 um south of centre), derating 0.25;
       8 threads
     - 7 extra iterations, no detoured clock net, setup +0.3 ps, hold
       repair from 832 endpoints to +19.7 ps; continued as the run of
       record below

V3's stuck endpoint has the cause that trial C's had. In C, a probe of
the global-route database put the capture clock of
``g_bank[2].collision_queue.fill[0]`` through ``clkbuf_2_3_0_clk_regs``
(12 loads, 93.3 fF) to a leaf buffer whose stage took 143.8 ps, against
about 23 ps for a near leaf: a long clock wire on the routed estimate
makes one leaf late, and hold buffers on its registers' scan inputs
then run out of room.

V2's grid fault comes from the M6 bands (``m6_reservation.tcl``). They
cover the macro row's top and bottom 15.2 um and leave a 3.2 um gap in
its middle, and the memories reach M6 only through the grid's straps in
that gap. The straps come in VSS and VDD pairs every 5.4 um. With the
row centred, the gap (44.064 to 47.232 um) held the pair at 44.649 to
45.321 um. With V2's row the gap was 42.208 to 45.376 um, and pdngen
left out the VDD strap at 45.033 to 45.321 um, 55 nm from the band's
obstruction. With V1's row the gap is 38.176 to 41.344 um and holds the
pair at 39.249 to 39.921 um. The floorplan checks of CI did not see
this. ``make slice-ci-grid`` (``flow/ltm_slice/check_grid.tcl``,
OpenROAD's ``check_power_grid`` with placed cells left out) now runs in
CI: it fails on VDD on V2's floorplan database, passes on V1's, and
fails on a copy of V1's without the VDD strap and its V5 vias in the
gap.

The flow of ``e9afb66`` places the row as V1 did (``macro_place.tcl``,
clearance 12 um) and sets the platform's 0.25 in
``pre_global_route.tcl``. The tree stage moved five registers that sat
41.0 to 97.4 um from their leaves (two ``postcard.pick_port`` registers
97.4 um away) before its repair, and its hold repair added 8,459
buffers (7.2% of the cell area) to reach its 20 ps margin.

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=2 NUM_CORES=8`` ran in
V1's clone, reset to ``e9afb66`` without touching the flow files, whose
code was that of V1's stages, so the flow resumed at detailed routing (8
threads): 19,365, 3,367, 2,998, 161, 26, 17, 17, 0 markers in 58
minutes.

The clock pin repair found no register to move, and the memory supply
pads went in (6,500). Sign-off of that slice (``signoff-slice`` step,
18:42 to 18:51 UTC) failed in three groups::

  FAIL  electrical   9 of 13 items passed
  FAIL  slack        35 of 36 items passed
  FAIL  clocks       7 of 10 items passed
  SIGNOFF FAIL ltm_slice (not signed off): 24 passed; failed: slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - item
     - limit
     - worst
     - where
   * - setup, func, SS
     - 0 ps
     - -19.8 ps, 28 endpoints
     - ``pc_ready`` to ``postcard.pc_data[83]``
   * - slew, SS / FF
     - 320 ps
     - 334 ps (1 pin) / 332 ps (22 pins)
     - ``_38007_/A``; ``_56294_/B1``
   * - port skew, SS / TT / FF
     - 44.4 ps
     - 57.3 / 61.8 / 66.3 ps (13 / 13 / 16 registers)
     - ``event_in.lane_queue[5]``

Hold, clock slew, DRC, LVS, IR drop and equivalence passed. The figures
that ``--record`` wrote in the clone are of a failed run and were not
committed.

Causes, read on sign-off's extraction:

- Port skew: the trunk buffer ``clkbuf_2_3__f_clk_regs`` stood in bank
  2's channel at (117.0, 43.2) um, 69 um from the centre of its 16 leaf
  buffers in the north-east. Its routed net (167 um, 62.4 fF) made the
  far leaves' stages 120 to 153 ps at the slow corner, against 49 ps for
  a leaf of another trunk, so the 268 registers under it were clocked
  about 60 ps late. Thirteen of them are port registers (``ev_queue``,
  ``ev_sojourn`` and ``timestamp`` inputs).
- Slew and setup: ``net4399`` (60 loads from ``place4400``, a BUFx10)
  reached 332 ps at its far loads, and its wire delay of 185 ps to
  ``_56294_`` sat on the ``pc_ready`` paths. ``_00826_`` has three loads, one of
  them an inverter 63 um from the register QN that drives the net;
  ``_00827_``, the third net within 5 ps of the limit, also has three.
- Moving the registers alone would not do: paths out of the 13 port
  registers had 18.6 to 33 ps of hold, and paths into them 62.7 ps of
  setup. Moving the whole trunk shifts only the paths that cross the
  group's edge: 33.9 ps of setup into it and 58 ps of hold out of it
  before the move.

Timing repair stage
-------------------

``make slice-timing-fix`` (``flow/ltm_slice/timing_fix.tcl`` and
``flow/ltm_slice/timing_repair.tcl``, commit ``ecceafa``) runs at the end
of ``make slice-clock-fix`` in two rounds, each on sign-off's extraction
of its start. Trial on the routed slice of the run at ``e9afb66``
(scratch scripts of the same content, 11 threads):

.. list-table::
   :header-rows: 1

   * - round
     - change
     - sign-off on its result (``--only parasitics,slack,clocks,electrical``)
   * - 1
     - ``clkbuf_2_3__f_clk_regs`` moved 69.2 um to the centre of its
       loads (158.82, 70.61 um); ``net4399`` split (30 of 60 loads to a
       BUFx6f at their centre), ``_00826_`` and ``_00827_`` each given a
       BUFx6f half way to their far load; 8 nets routed again, 0 markers
     - clocks and electrical pass; setup -25.4 ps (5 endpoints,
       ``g_bank[0].collision_queue.head_valid``), hold -25.0 ps at FF (42
       endpoints, ``event_in.smp_timestamp[47]`` to
       ``postcard.pick_timestamp[47]/SI``): the group moved about 60 ps
       earlier, as the two margins above predicted
   * - 2
     - the resizer on round 1's extraction read the same -25.4 and -25.0
       ps, repaired setup to +5.6 and hold to +5.3 ps (margins 5 ps) with
       70 buffers and 11 resized cells; 145 nets routed again, 0 markers
     - slack, clocks and electrical pass: setup +5.6 ps (SS), hold +3.7
       ps (FF), +9.6 (TT), +19.5 (SS)

Hold inside the slice is thinner than the release slice's (+7.3 ps), and
flat timing has read hold in a block 4 to 6 ps worse than the block
alone; flat timing of this slice has not run.

Run at ``ecceafa``
------------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=2 NUM_CORES=8`` ran
again in the same clone, reset to ``ecceafa`` with the flow files
re-dated, so the flow's stages resumed after detailed routing. Its
``slice`` step (20:06 to 21:13 UTC, 67 minutes) ran the clock pin
repair (no register moved), the memory supply pads (6,500) and the two
rounds of ``make slice-timing-fix``, which logged the same moves, splits,
slacks and counts as the trial (70 buffers, 11 resized cells, 145 nets
routed again, 0 markers). ``slice-views`` took 1.6 minutes, and
``signoff-slice`` 7.6 minutes::

  SIGNOFF PASS ltm_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - value
   * - setup, SS / TT / FF (func)
     - +5.6 / +108.0 / +148.8 ps
   * - hold, SS / TT / FF
     - +19.5 / +9.6 / +3.7 ps
   * - port skew
     - 32.0 ps (limit 44.4)
   * - clock skew, clock slew
     - 75.6 ps, 45.3 ps
   * - IR drop
     - 0.91% (6.4 mV)
   * - DRC, LVS
     - 0 violations, pass
   * - cell area, utilisation
     - 6,556.9 um2, 58.5%
   * - power (sustained workload)
     - 98.8 mW

``--record`` wrote these figures to ``runs/signoff.csv``, committed with
this record. ``signoff run --release`` was not run on this slice.

.. image:: ltm_slice_lowered_row_route.png

Picture: ``make slice-picture`` of the signed-off ``clockfix/6_final.odb``
of this run (macro row with its two M6 bands, the quantile table north of
it).

After the slice's sign-off the run started the top and the slice ECO
side by side at 21:23 UTC. The session's end stopped both; the same
command resumed them in the same clone on 2026-12-26 at 23:50 UTC.

The top on the views of the trunk move
--------------------------------------

The top's ``make top-timing-fix`` begins with threshold swaps and a
sign-off check of them (``signoff run signoff/ltm_top.toml --only
parasitics,slack,electrical``, ``vt_check.log``). On the slice views of
this run it read::

  FAIL  slack        29 of 30 items passed, 91 s
          fail setup/func/SS: -0.06831 ns (at least 0), ev_sojourn[42] to g_slice[0].u_slice/ev_sojourn[42]; 93 of 10814 endpoints miss, by 2.489 ns in all

88 of the 93 endpoints are slice inputs, 11 in each slice (``ev_queue``
and ``ev_sojourn`` bits), and 5 are the packer's ``exp_tready`` paths
(-37.8 ps), which the top's routed repair works on. Each failing slice
path is a top input port, one input buffer and the slice pin: the top
cannot shorten it. The slow view asked for +87 to +100 ps of setup at
those pins, where the views of the run at ``d288361`` asked for -25 to
-66 ps (``ev_sojourn[42]``: +99.7 ps against -62.5 ps).

The slice's clock at those registers had not moved (``lane_sojourn[42]``
253 ps after the slice's clock pin, 270 ps at ``d288361``); the data path
had grown. From the port to ``event_in.lane_sojourn[42]`` the routed
slice held eleven BUFx2 hold buffers (``hold5636`` to ``hold14751``, their
numbers from four of the flow's hold repair passes) and its input buffer,
and the port's setup slack at SS was 154 ps less than at ``d288361``. The slice's sign-off read those ports
with 7.3 to 21 ps of setup at SS and 115 to 134 ps of hold at FF: global
route's hold repair had worked while ``clkbuf_2_3__f_clk_regs`` stood
69 um from its leaves and their registers were late, and the move in
``timing_fix.tcl`` took that lateness away but left the buffers. The
slice met its own port budgets; the top, whose clock reaches the slices
ahead of its own registers, did not.

The run was stopped there (about 00:00 UTC), in the top's routed repair and in
the slice ECO's timing stage, since both would be built again on a
changed slice.

Trim round
----------

``flow/ltm_slice/timing_trim.tcl`` (commit ``5beba1d``) is a third
round of ``make slice-timing-fix``, between the trunk move and the
resizer's repair, on sign-off's extraction of its start. For each input
port with less than 100 ps of setup, it walks the single-fanout buffer
chain from the port and takes out the ``hold*`` buffers in order while
the sum of their cell delays on the port's hold path stays at least 20
ps below the port's hold slack at both loaded corners (SS and FF). A
removed buffer's loads move onto its input net, that net is routed again
on new guides, and the router's marker repair follows.

Trial in the clone of the run at ``ecceafa`` on its round-1 result
(``timing_repair_start.odb``, sign-off's extraction of it), scripts of
``5beba1d``, 11 threads, 2026-12-27 00:13 to 01:06 UTC:

.. list-table::
   :header-rows: 1

   * - round
     - result
   * - trim
     - 188 hold buffers out on 30 ports (``ev_queue`` 8 to 9 of 10 to 11
       each, ``ev_sojourn[42]`` 9 of 11, ``timestamp[41]`` to ``[46]``,
       ``rb_wdata[13]`` to ``[22]`` 6 of 6, ``rb_valid``, ``slice_id``),
       100 to 205 ps of cell delay at SS per port; 54 nets routed again,
       0 markers after 8 iterations; 20 minutes
   * - repair
     - read setup -25.2 ps and hold -25.1 ps (the trunk move's, as
       before), repaired to +6.7 and +5.3 ps with 70 cells added and 4
       resized, 132 nets routed again, 0 markers; 22 minutes
   * - sign-off ``--only parasitics,slack,clocks,electrical``
     - all four pass: setup +6.8 ps (SS), hold +3.3 ps (FF);
       ``ev_sojourn[42]`` +203.9 ps of setup at SS (+7.3 before) and
       +31.7 ps of hold at FF (+125.0 before)

Slice of the trim round
-----------------------

The trial's result is what the stage of ``5beba1d`` builds from the same
start, so the steps after the slice ran by hand on it, with the commands
of ``make signoff``, in a clean clone of ``5beba1d`` whose build folder
was a copy of the trial's (the top's and the ECO's folders removed):
``make slice-views`` (2 minutes), then ``signoff run
signoff/ltm_slice.toml --record`` (8.5 minutes)::

  SIGNOFF PASS ltm_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - value
   * - setup, SS / TT / FF (func)
     - +6.8 / +108.3 / +148.3 ps
   * - hold, SS / TT / FF
     - +19.5 / +9.6 / +3.3 ps
   * - port skew
     - 32.1 ps (limit 44.4)
   * - clock skew, clock slew
     - 75.7 ps, 45.3 ps
   * - IR drop
     - 0.91% (6.4 mV)
   * - DRC, LVS
     - 0 violations, pass
   * - cell area, utilisation
     - 6,543.2 um2, 58.5%
   * - power (sustained workload)
     - 98.7 mW

``--record`` wrote these figures to ``runs/signoff.csv``, committed with
this record; they replace the figures of the run at ``ecceafa``, whose
slice the top could not meet. ``make signoff`` itself has not run at
``5beba1d``: its step stamps hash the tracked files, so it would build
the slice's last stages again from the routed database.

.. image:: ltm_slice_trim_route.png

Picture: ``make slice-picture`` of the signed-off ``clockfix/6_final.odb``
of the trim round.
