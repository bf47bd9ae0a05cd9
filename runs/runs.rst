Runs
====

Each row is one flow run that reached the stage given. Setup and hold are
the worst slack at the slow corner (hold at the fast corner where marked),
from the flow's own report scripts with placement or global-route
parasitics unless the stage says extracted. Area is the standard-cell area
without macros. Records of the runs that decided something are beside this
file.

.. list-table::
   :header-rows: 1

   * - run
     - level, commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - synth-d4, d8, d16
     - slice, ``ec05f77``
     - synthesis
     - ..
     - ..
     - ..
     - ..
     - ..
     - 5,035 / 5,180 / 5,400
     - `slice_synthesis_depth.rst`
   * - slice-A
     - slice, ``e4b1cb7``
     - global route
     - -2.5
     - -7.6
     - +11.4
     - 0
     - not routed
     - ..
     - `slice_first_grt.rst`
   * - slice-B
     - slice, ``6f77c05`` (flow of ``4e18b22``)
     - global route; detailed route stopped in pass 1
     - +9.0
     - 0
     - +11.2 (+2.6 fast)
     - 0
     - 15,102 after pass 0
     - ..
     - `slice_first_grt.rst`
   * - top-A
     - top, ``1615901``
     - placement
     - +123.9
     - 0
     - +8.6
     - 0 (trial global route)
     - not routed
     - 2,722
     - ..
   * - slice-C
     - slice, ``ec8b2d6``
     - GDS, full sign-off (FAIL: IR, hold, slew, unread inputs)
     - +25.1 (sign-off)
     - 0
     - -0.04 fast (sign-off)
     - 0
     - 0 after routing; DRC and LVS pass
     - 6,103.8
     - `slice_first_signoff.rst`
   * - slice-D
     - slice, ``80d39cc``
     - GDS, full sign-off (FAIL: one clock pin)
     - +4.0 (sign-off)
     - 0
     - +8.7 (sign-off, worst corner)
     - 0
     - 0 after routing; DRC and LVS pass
     - 6,447.8
     - `slice_first_signoff.rst`, `top_clock_tree.rst`
   * - top-trials 1 to 4
     - top, ``ec8b2d6`` to ``80d39cc``
     - clock tree; global route in 2 and 3
     - see record
     - ..
     - see record
     - overflow in 2 and 3
     - not routed
     - ..
     - `top_clock_tree.rst`
   * - top-E
     - top, ``80d39cc``
     - GDS, full sign-off (FAIL: hold, slew, IR, DRC, equiv, gatesim)
     - +5.6 (sign-off)
     - 0
     - -29.3 fast (sign-off)
     - 0
     - 0 after routing; sign-off DRC fails (V6 spacing, M4 width)
     - 3,483.5
     - `top_first_signoff.rst`
   * - top-F
     - top, ``7ffe8eb`` (stock tree)
     - global route; routing stopped
     - -2.4 at the tree stage
     - -2.4
     - -42.4 fast at the tree stage
     - 0
     - not routed
     - ..
     - `top_clock_tree.rst`
   * - top-G
     - top, ``7ffe8eb``
     - detailed route killed for memory at 12 markers
     - -0.6 (global route)
     - -0.6
     - +0.2 fast at the tree stage
     - 0
     - 12 M3 spacing markers against the grid's via stacks
     - ..
     - `top_clock_tree.rst`, `top_grid.rst`
   * - top-H
     - top, ``7508afe``
     - GDS, full sign-off of the base database (FAIL: hold, slew, clock slew, V7 DRC; IR 1.73% in a second run); repair stage stopped
     - met (sign-off)
     - 0
     - -7.7 fast (sign-off)
     - 0
     - 0 after routing
     - ..
     - `top_second_signoff.rst`
   * - top-I
     - top, ``920d35a`` (repair of ``f474186``)
     - GDS, threshold-swap repair, full sign-off of the final database (FAIL: clock slew; M4 width tool item)
     - +6.2 (sign-off)
     - 0
     - +5.6 fast (sign-off)
     - 0
     - 0 after routing; V7 markers gone
     - 3,687
     - `top_third_run.rst`, `flat_timing.rst`
   * - slice-ECO
     - slice, overflow ECO on slice-D with clock fix (scripts of this commit)
     - patch, placement, full routing, timing repair and full routing again
     - see `slice_eco.rst`
     - ..
     - ..
     - ..
     - 0 after routing
     - ..
     - `slice_eco.rst`
   * - top-J
     - top, ``273d8da``
     - GDS; threshold swaps; sign-off timing groups of that database (clock slew passes, hold -6.0 ps); routed repair stopped as not converging (522, 1,118, 752 markers)
     - +3.3 (sign-off)
     - 0
     - -6.0 fast (sign-off)
     - 0
     - 0 after routing
     - ..
     - `top_third_run.rst`
   * - top-J repair
     - top, ``273d8da`` (repair of ``bd9adb0``)
     - threshold swaps for setup, slew and hold (leaf and branch buffers of the capturing registers); full sign-off (FAIL only on the pending row of top-I's clock slew; DRC open on the M4 width tool item; record open)
     - +3.3 (sign-off)
     - 0
     - +0.3 fast (sign-off)
     - 0
     - 0 after routing (no wire changed)
     - 3,695.9
     - `top_third_run.rst`, `flat_timing.rst`
   * - slice-ECO, fourth form
     - slice, overflow ECO timing stage of ``d22c02e``
     - repair against sign-off's SPEF, every net routed again on the start's guides; full ECO sign-off (FAIL: setup -25.9, slew 33 pins, 3.036% changed)
     - -25.9 (sign-off)
     - -25.9
     - +2.4 fast (sign-off)
     - 0
     - 0 after routing
     - ..
     - `slice_eco.rst`
   * - slice-ECO, fifth form
     - slice, overflow ECO of ``4957b39`` (897-cell patch)
     - layout: new cells at the median of their signed-off nets' drivers, routed to 0 markers; timing stage: 9 tap buffers, 29 slew and 530 hold buffers (30 ps input margin), routing on the start's guides not finished when recorded (631 markers after its 12th iteration); no sign-off
     - -301.2 before repair, -51.3 after (flow reading on the routed SPEF)
     - ..
     - +2.0 with the input margin (flow reading)
     - ..
     - ..
     - ..
     - `slice_eco.rst`
   * - top-ECO
     - top, top-J with the slice ECO's fourth form
     - top left unchanged (slice paths meet on the new views); full ECO sign-off (FAIL: levels, M4 width tool item, frozen and goal not run by the tool); flat timing -25.9 setup, -13.0 hold
     - +3.3 (sign-off)
     - 0
     - +0.3 fast (sign-off)
     - 0
     - 0 (unchanged)
     - 3,695.9
     - `top_eco.rst`
   * - slice-D rebuilt
     - slice, ``c0950c2`` (slice flow unchanged since slice-D)
     - GDS, clock pin repair and full sign-off from an empty ``build/`` on a new machine: SIGNOFF PASS, 29 groups, ``record`` among them (every recorded figure the same)
     - +4.3 (sign-off)
     - 0
     - +7.3 fast (sign-off)
     - 0
     - 0 after routing (stubborn-tile pass at 40 GB); DRC and LVS pass
     - 6,447.8
     - `top_fourth_run.rst`
   * - top-L
     - top, flow of ``c0950c2``, repair of ``653e491`` with the grid clean-up
     - full sign-off: SIGNOFF OPEN, 28 groups passed, open only DRC (M4.W.3 tool item, 11,108 markers) and record; flat timing PASS (setup +2.8, hold +2.5 ps)
     - +3.4 (sign-off)
     - 0
     - +6.0 (sign-off)
     - 0
     - 0 after the routed repair; LVS passes
     - 3,718.9
     - `top_fourth_run.rst`
   * - slice ECO sixth form
     - slice ECO, ``653e491``
     - full sign-off: SIGNOFF FAIL, 24 groups passed; setup, hold, clock slew and slew fail; 2.74% of instances changed (goal 3%)
     - -92.7 (sign-off)
     - -167.9 (final report)
     - -1.8 fast (sign-off)
     - 0
     - 0 after routing; DRC and LVS pass
     - 6,570.6
     - `slice_eco.rst`
   * - slice ECO seventh form
     - slice ECO, ``25fdba2`` (timing stage resumed from its kept database)
     - full sign-off: SIGNOFF PASS, 30 groups (recorded by the run before, whose record group failed only on its stale pending row); 2.30% of instances changed (goal 3%); bank loop +2.4 ps
     - +1.2 (sign-off)
     - 0 (final report)
     - +2.7 fast (sign-off)
     - 0
     - 0 after routing; DRC and LVS pass
     - 6,555.9
     - `slice_eco.rst`
   * - top-L recorded
     - top, the database of run top-L, signoff 1.6d
     - full sign-off with ``--record``: 28 groups passed, DRC open only on the M4.W.3 tool item (11,108 markers), record failed only on its stale pending row (removed); ``--only slack,record`` then passes record
     - +3.4 (sign-off)
     - 0
     - +6.0 (sign-off)
     - 0
     - 0 after the routed repair; LVS passes
     - 3,718.9
     - `top_fourth_run.rst`
   * - slice ECO eighth form
     - slice ECO, ``b9df73f`` (timing stage with the input targets lowered by the repair's margin, threshold-swap touch-up, slew repair of one net)
     - full sign-off: SIGNOFF PASS, 29 groups, recorded; 2.04% of instances changed (goal 3%); bank loop +4.1 ps. Before the slew repair: slew over on 14 pins of one net (0.331 ns)
     - +4.0 (sign-off)
     - 0 (final report)
     - +2.8 fast (sign-off)
     - 0
     - 0 after the slew repair's routing; DRC and LVS pass
     - 6,545.8
     - `slice_eco.rst`
   * - top ECO on the eighth form
     - top ECO, ``b9df73f``, start run top-L
     - 5 threshold swaps at the top (HB delay cells on ports into the slices); slices' paths from -14.4 to +11.3 ps on the changed views; 0.02% of instances changed. On the seventh form 25 swaps left -19.4 ps
     - +3.3 (flow, sign-off's SPEF of top-L)
     - 0
     - +4.0 (flow)
     - 0
     - wires unchanged
     - 3,718.9
     - `top_eco.rst`
   * - flat timing after the ECO
     - eighth form in all eight places and the top ECO, ``b9df73f``
     - ``make flat-timing-eco`` on sign-off's SPEF of each level: PASS in func and shift at the slow and fast corners (fourth form: setup -25.9, hold -13.0 ps)
     - +2.8
     - 0
     - +2.8
     - 0
     - n/a
     - n/a
     - `top_eco.rst`
   * - top ECO sign-off
     - top ECO on the eighth form, ``b9df73f``
     - full sign-off with ``--record``: SIGNOFF OPEN, 29 groups passed, open only DRC (M4.W.3 tool item, 11,108 markers); scan flush of 68 chains passes
     - +3.4 (sign-off)
     - 0
     - +6.0 (sign-off)
     - 0
     - wires of top-L; LVS passes
     - 3,718.9
     - `top_eco.rst`
   * - release runs
     - ``ltm_slice``, ``ltm_slice_eco``, ``ltm_top_eco``, ``ltm_top``, ``9676fd4``
     - ``signoff run --release`` on the databases of record: PASS for both slices (29 and 30 groups); ``ltm_top_eco`` FAIL on DRC alone (the M4.W.3 tool item, which a release can't leave open); ``ltm_top`` FAIL on the same DRC item alone
     - +3.4 (top ECO, sign-off)
     - 0
     - +6.0 (top ECO, sign-off)
     - 0
     - top: M4.W.3, 11,108
     - n/a
     - `release.rst`
   * - hand-off of record
     - eighth form and the top ECO, ``9676fd4``
     - ``make handoff`` end to end in a clean checkout at ``242271f``, 47 min: views, bands check of the new LEF PASS, flat timing PASS (same figures), scan shift PASS (68 chains), every file packed with its SHA-256 (a first run at ``9676fd4`` with text changes, 67 min, the same)
     - +2.8 (flat)
     - 0
     - +2.8 (flat)
     - 0
     - n/a
     - n/a
     - `release.rst`
   * - slice ECO rebuilt
     - slice ECO, ``9676fd4`` with thread defaults 8 and 12
     - ``make slice-overflow-eco`` in a new build folder from the signed-off slice: same patch and placement, four nets' guides in another order, so detailed routing went another way (20,585 markers after the first iteration against 20,485; 0 after the eighth); timing stage 50 cells, touch-up 2 swaps, slew stage with nothing to repair (written unchanged by the new path). Its sign-off: SIGNOFF PASS, 30 groups, 2.0076% changed, record within bounds
     - +5.8 (sign-off)
     - 0
     - +2.4 (sign-off)
     - 0
     - DRC and LVS pass
     - 6,546.9
     - `release.rst`
   * - memory supply pads
     - slice, slice ECO, both tops; code of ``01011e6``
     - ``make slice-supply-pads`` and ``make eco-slice-supply-pads`` (6,500 pads each), ``make top-gds`` and ``make top-eco-gds``; sign-off of all four with ``--record``: SIGNOFF PASS (28, 29, 29 and 30 groups), no M4.W.3 marker at either top; ``--release`` PASS for all four (29, 30, 30 and 31 groups)
     - +3.4 (top, sign-off)
     - 0
     - +6.0 (top, sign-off)
     - 0
     - DRC and LVS pass at both levels
     - n/a
     - `top_drc.rst`
   * - slice ECO layout stage, determinism
     - slice ECO layout stage, scripts before and after the net order fix
     - ``eco/slice_eco.tcl`` alone, 12 runs in scratch folders: before the fix, 6 runs at 2 threads gave the eighth form's net ids and 2 at 8 threads the rebuild's; after it, 2 and 8 threads gave the same database byte for byte
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `release.rst`
   * - hand-off with the pads
     - eighth form and the top ECO with the padded slice, ``2d3e55b``
     - ``make handoff`` end to end in a clean checkout, 61 min: both ECO sign-offs PASS, bands check PASS, flat timing PASS (same figures), scan shift PASS (68 chains)
     - +2.8 (flat)
     - 0
     - +2.8 (flat)
     - 0
     - n/a
     - n/a
     - `release.rst`
   * - slice ECO by the fixed script
     - slice ECO, ``2210d07`` (layout stage) and ``ea00bb4`` (sign-off), thread defaults 8 and 12
     - ``make slice-overflow-eco`` from the signed-off slice with its pads, the timing stage onward resumed on the next session: same patch, timing stage 40 cells, touch-up 5 swaps, slew stage with nothing to repair; 1.98% changed, bank loop +4.3 ps. Its sign-off: every design group passes (29), the ``record`` check fails on ``eco_changed_pct`` (1.9843 against the eighth form's 2.0387), so SIGNOFF FAIL on the record alone
     - +4.2 (sign-off)
     - 0
     - +3.6 (sign-off)
     - 0
     - DRC and LVS pass
     - 6,545.2
     - `release.rst`
   * - make signoff of record (started)
     - both levels and both ECOs, ``ea00bb4``, clean clone, ``SIGNOFF_FLAGS=--record``
     - resumable steps: the slice (146.8 min) byte for byte the slice of record, its views the same, its sign-off PASS (27 groups; lock not applicable in a clean clone); the top on the padded slice's views diverges from top-L at the tree stage's hold repair; the slice ECO's layout stage byte for byte the fixed script's form. Top routing and the ECO's timing stage running at the session's end
     - +4.2 (slice sign-off)
     - 0
     - +7.3 (slice sign-off)
     - 0
     - slice: DRC and LVS pass
     - n/a
     - `release.rst`
   * - slice of the mended bank, first layout
     - slice, RTL of ``279e367``, flow of ``d470d3c``, then ``make signoff`` at ``d288361``
     - sign-off: SIGNOFF FAIL in slack, clocks and electrical (four clock nets detoured round the strip under the quantile table)
     - -29.3 (sign-off)
     - -495.5
     - -119.1 (sign-off, FF)
     - 0 after 23 extra iterations
     - DRC and LVS pass
     - 6,615.4
     - `slice_second_read_layout.rst`
   * - trials A, B and C
     - slice, scratch clones of ``d288361`` (A, B) and ``d6fe92b`` (C) with the change named in the record
     - global route (A stopped there, B and C stopped in detailed routing)
     - B: +0.3; C: +0.5
     - ..
     - B: +20 (met its margin); C: -88.2
     - B: 0 after 11 extra iterations; C: the same
     - ..
     - ..
     - `slice_second_read_layout.rst`
   * - make signoff at ``6508dab`` (started)
     - slice, clean clone, ``SIGNOFF_FLAGS=--record``, 8 threads
     - detailed routing, 67 markers after 25 iterations when the session ended
     - as trial C
     - ..
     - as trial C
     - 0 after 11 extra iterations
     - 67 markers
     - ..
     - `slice_second_read_layout.rst`
   * - trials V1, V2, V3
     - slice, scratch clones of ``87e8852`` with the change named in the record (V1 row 12 um below the quantile table, V2 8 um, V3 layer-split derating)
     - global route (V3 stopped there; V2 to its final report, which stopped on the grid; V1 continued as the run below)
     - V1: +0.3; V2: +0.5
     - ..
     - V1: +19.7; V2: +20.0; V3: -65.0
     - V1: 0 after 7 extra iterations; V2: 0 after 6; V3: 0 after 12
     - V2: 0 markers after 7 iterations
     - ..
     - `slice_second_read_layout.rst`
   * - lowered row, ``make signoff`` at ``e9afb66``
     - slice, V1's clone reset to ``e9afb66``, ``SIGNOFF_FLAGS=--record``, 8 threads
     - sign-off: SIGNOFF FAIL in slack, clocks and electrical (port skew 57.3 to 66.3 ps, slew 334 ps, setup -19.8 ps)
     - -19.8 (sign-off)
     - ..
     - passed (sign-off)
     - 0 after 7 extra iterations
     - 0 markers after 8 iterations; DRC and LVS pass
     - ..
     - `slice_second_read_layout.rst`
   * - timing repair trial
     - slice, routed database of the run at ``e9afb66``, scripts of ``ecceafa``
     - sign-off ``--only parasitics,slack,clocks,electrical``: all four pass
     - +5.6 (sign-off)
     - 0
     - +3.7 (sign-off, FF)
     - ..
     - 0 markers in both rounds
     - ..
     - `slice_second_read_layout.rst`
   * - ``make signoff`` at ``ecceafa``
     - slice, V1's clone reset to ``ecceafa``, ``SIGNOFF_FLAGS=--record``, 8 threads (11 in the repair stage's scripts)
     - sign-off: SIGNOFF PASS (27 groups)
     - +5.6 (sign-off)
     - 0
     - +3.7 (sign-off, FF)
     - 0 after 7 extra iterations
     - 0 violations; LVS pass
     - 6,556.9
     - `slice_second_read_layout.rst`
   * - top on the views of ``ecceafa`` (stopped)
     - top, the same run resumed on 2026-12-26 at 23:50 UTC
     - the top's threshold swap check: FAIL in slack (88 slice inputs and 5 packer paths), run stopped
     - -68.3 (sign-off check)
     - -2,489
     - +3.5 (sign-off check)
     - ..
     - ..
     - ..
     - `slice_second_read_layout.rst`
   * - trim round trial
     - slice, round-1 result of the run at ``ecceafa``, scripts of ``5beba1d``, 11 threads
     - sign-off ``--only parasitics,slack,clocks,electrical``: all four pass
     - +6.8 (sign-off)
     - 0
     - +3.3 (sign-off, FF)
     - ..
     - 0 markers in both rounds
     - ..
     - `slice_second_read_layout.rst`
   * - slice of record, trim round
     - slice, the trial's result in a clean clone of ``5beba1d``, ``signoff run --record``
     - sign-off: SIGNOFF PASS (27 groups)
     - +6.8 (sign-off)
     - 0
     - +3.3 (sign-off, FF)
     - 0 after 7 extra iterations
     - 0 violations; LVS pass
     - 6,543.2
     - `slice_second_read_layout.rst`
   * - top of the trim round's slice
     - top, clean clone of ``5beba1d`` with the trim trial's build, ``make top-timing-fix`` then ``signoff run --record``, 8 threads
     - sign-off: SIGNOFF PASS (28 groups)
     - +8.4 (sign-off)
     - 0
     - +1.5 (sign-off, FF)
     - 0
     - 0 markers after 35 iterations; DRC (324 windows) and LVS pass
     - 3,586.2
     - `top_second_read.rst`
   * - slice ECO, first sign-off
     - slice ECO, same clone, ``make eco-slice-layout`` to ``eco-slice-report`` then ``signoff run --record``
     - sign-off: SIGNOFF FAIL in slack (hold -0.68 ps at one scan input, FF)
     - +2.7 (sign-off)
     - 0
     - -0.7 (sign-off, FF)
     - ..
     - 0 markers; DRC and LVS pass
     - 6,643.8
     - `top_second_read.rst`
   * - slice ECO with the hold stage
     - slice ECO, ``make eco-slice-hold`` (one hold buffer), ``eco-slice-report``, ``signoff run --record``
     - sign-off: SIGNOFF PASS (28 groups)
     - +2.7 (sign-off)
     - 0
     - +2.4 (sign-off, FF)
     - ..
     - 0 markers; DRC and LVS pass
     - 6,643.9
     - `top_second_read.rst`
   * - top ECO
     - top ECO, same clone, ``make top-overflow-eco`` then ``signoff run --record``
     - sign-off: SIGNOFF PASS (29 groups)
     - +8.4 (sign-off)
     - 0
     - +1.5 (sign-off, FF)
     - ..
     - DRC and LVS pass
     - 3,586.2
     - `top_second_read.rst`
   * - flat timing, top and slice of the trim round
     - ``make flat-timing`` on both sign-off extractions
     - FAIL: hold inside the slices at FF
     - +5.5 (flat)
     - 0
     - -1.5 (flat, FF)
     - ..
     - ..
     - ..
     - `top_second_read.rst`
   * - flat timing of the ECO
     - ``make flat-timing-eco`` on the sign-off extractions of the top ECO and slice ECO
     - FAIL: hold inside the changed slices at FF
     - +2.7 (flat)
     - 0
     - -2.5 (flat, FF)
     - ..
     - ..
     - ..
     - `top_second_read.rst`
   * - slice with the 10 ps hold margin
     - slice, the repair round's trial (11 threads) in a clean clone of ``c0222c5`` beside the locked limits, ``signoff run --record``, then ``--release``
     - sign-off: SIGNOFF PASS (28 groups; ``--release`` PASS, 29)
     - +6.8 (sign-off)
     - 0
     - +8.0 (sign-off, FF)
     - ..
     - 0 violations; LVS pass
     - 6,545.3
     - `hold_margin_signoff.rst`
   * - top on the slice with the 10 ps margin
     - top, same clone, ``make top-timing-fix`` then ``signoff run --record``, 8 threads
     - sign-off: SIGNOFF PASS (29 groups); ``make top-bands`` FAIL (8 grid shapes 1 nm into two M6 bands)
     - +8.5 (sign-off)
     - 0
     - +3.0 (sign-off, FF)
     - 0
     - 0 markers; DRC (324 windows) and LVS pass
     - 3,586.3
     - `hold_margin_signoff.rst`
   * - flat timing, top and slice with the 10 ps margin
     - ``make flat-timing`` on both sign-off extractions
     - PASS
     - +5.5 (flat)
     - 0
     - +1.6 (flat, FF, at the ports)
     - ..
     - ..
     - ..
     - `hold_margin_signoff.rst`
   * - slice ECO with the 8 ps hold stage
     - slice ECO, same clone, ``make eco-slice-layout`` to ``eco-slice-report`` (14 hold buffers), ``signoff run --record``, then ``--release``
     - sign-off: SIGNOFF PASS (29 groups; ``--release`` PASS, 30)
     - +5.5 (sign-off)
     - 0
     - +8.3 (sign-off, FF)
     - ..
     - 0 markers; DRC and LVS pass
     - 6,645.6
     - `hold_margin_signoff.rst`
   * - top ECO on the slice ECO with the 8 ps stage
     - top ECO, same clone, ``make top-overflow-eco`` (no swap, database unchanged) then ``signoff run --record``
     - sign-off: SIGNOFF FAIL in ``frozen`` and ``goals`` only (``tool:`` rows; 28 groups pass); ``make top-eco-unchanged`` PASS
     - +7.8 (sign-off)
     - 0
     - +3.0 (sign-off, FF)
     - ..
     - DRC and LVS pass
     - 3,586.3
     - `hold_margin_signoff.rst`
   * - flat timing of that ECO
     - ``make flat-timing-eco`` on the sign-off extractions of the top ECO and slice ECO
     - PASS
     - +5.4 (flat)
     - 0
     - +1.6 (flat, FF, at the ports)
     - ..
     - ..
     - ..
     - `hold_margin_signoff.rst`
   * - top with the M6 bands kept clear
     - top, clone of ``c24ccd3`` with the top flow files of ``735d297``, on the slice of ``hold_margin_signoff.rst``; ``make top-timing-fix`` (threshold swaps, routed repair with 61 private hold buffers, ``route_markers``), ``signoff run --record``
     - sign-off: SIGNOFF PASS (29 groups); ``make top-bands`` and ``make own-checks`` PASS
     - +3.7 (sign-off)
     - 0
     - +5.3 (sign-off, FF)
     - ..
     - 19 router markers after the repair, 0 after ``route_markers``; DRC and LVS pass
     - 3,706.7
     - `top_band_fix.rst`
   * - top ECO on that top
     - top ECO, same clone, ``make top-overflow-eco`` (no swap, database unchanged) then ``signoff run --record``
     - sign-off: SIGNOFF FAIL in ``frozen`` and ``goals`` only (``tool:`` rows; 28 groups pass)
     - +3.7 (sign-off)
     - 0
     - +5.3 (sign-off, FF)
     - ..
     - DRC and LVS pass
     - 3,706.7
     - `top_band_fix.rst`
   * - flat timing of that top and of its ECO
     - ``make flat-timing`` and ``make flat-timing-eco`` on the sign-off extractions
     - PASS, both
     - +2.1 / +2.7 (flat)
     - 0
     - +0.9 / +1.8 (flat, FF, inside a slice)
     - ..
     - ..
     - ..
     - `top_band_fix.rst`
