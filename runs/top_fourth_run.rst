Run top-L: hold into the slices repaired with the views' flat-timing gap
=======================================================================

Cause
-----

Flat timing of run top-J (``runs/flat_timing.rst``) missed hold by 2.0 ps
at one port path into slice 4 that the top's sign-off on the slice's fast
view passed, and on the overflow ECO's fourth form by 13.0 ps. Read path
by path, the view puts a slice input's hold requirement 22 to 24 ps lower
than flat timing does: a view's hold check holds the slice's own clock
insertion to the capturing register (about 220 ps at the fast corner, 340 ps
to the pin's farthest registers) and its data path without the constraints'
1.05 late and 0.95 early derates, which flat timing puts on them. The view
itself is right for what it is (one corner a session, no driving cell, no
derate: ``constraints/ltm_slice_views.sdc``); the gap is a margin that the
top's repair must keep.

Change
------

``flow/ltm_top/margins.tcl`` now adds ``::margin_slice_input_hold`` to the
hold uncertainty of the checks at the slices' clock pins, which the checks of
every slice input take: 35 ps in the tree stage and at global route (placement
and global-route parasitics), 28 ps in the threshold-swap and routed repair
stages on the routed top (sign-off's extraction), and 25 ps in the top's
overflow ECO (``eco/top_eco.tcl``). Sign-off's constraints are unchanged. The
slice's overflow ECO, for its part, holds each input's hold slack to what the
signed-off slice had, less 1 ps (``eco/input_hold.tcl``), so that the top's
margin stays on the changed slice's views. This is the fix "in the top's
hold margin"; the slice's budget is unchanged.

Run
---

Run top-L is the flow of commit ``c0950c2`` from an empty ``build/`` on this
machine, on views of the slice rebuilt in the same session (the slice's
sign-off on that rebuild passed, its ``record`` check among them: every
recorded figure of run slice-D with its clock fix came out the same).

- Tree stage: the margins file reported 1,735 registers fed by slice outputs,
  868 fed by input ports and the 8 slice clock pins with hold 35 ps more.
  Hold repair inserted 295 buffers (run top-J: 135) and stopped (RSZ-0064)
  at -17.5 ps against its margins on ``u_packer/packed_count[1]``, the
  packer's port path that run top-J also stopped on
  (``runs/top_third_run.rst``); none of the worst endpoints is a slice pin.
- Global route: no overflow (339,582 um). Setup repair stopped at -25.0 ps
  against the slices' extra 15 ps of setup uncertainty, into
  ``g_slice[0]``'s ``ev_sojourn[81]`` (run top-J: -25.0 ps on the same
  input); hold repair inserted 13 buffers and stopped at -14.0 ps against
  the margins on ``u_time_dist/timestamp[22]`` (a port-fed register with
  20 ps of extra margin; run top-J: -29.2 ps).
- Detailed routing started at 02:50 on 8 threads beside the slice ECO's
  routing on 6; its first iteration left 12,064 markers after 40 minutes,
  and the next 12 left 1,960, 1,550, 116, 50, 23, 23, 5, 4, 4, 4, 3 and 3
  (32.9 GB at the peak). It held 3 markers from the 12th iteration to the
  30th and 1 after the 34th, and ended with 1 marker after 2 h 54 min
  (``5_route_drc.rpt``; the routed repair takes that net's wires out and
  routes it again, as in run top-J).
- Threshold swaps (``vt_fix.tcl``, sign-off's extraction of the routed top,
  28 ps more hold at the slices' clock pins): before them setup -9.1 ps and
  hold -7.9 ps against the stage's margins; 1 cell swapped for setup, 8
  drivers for slew, 15 cells for hold (three rounds), 5 for the setup that
  the hold swaps cost on the packer's ``exp_tready`` paths. The stage ended
  at setup +0.8 ps and hold -1.3 ps (``u_time_dist/timestamp[22]`` from its
  port) against its margins, so it reported its goals missed.
- Sign-off's slack and electrical groups on the swapped database
  (``build/signoff/top_vt_check``): electrical passed; slack failed on one
  endpoint, hold -0.2 ps at the fast corner in func and shift on
  ``timestamp[22]`` into ``u_time_dist/timestamp[22]``; setup +4.2 ps. The
  routed repair therefore runs (``timing_fix.tcl``).

Flat timing on the swapped database
-----------------------------------

``make flat-timing`` was run on the swapped database (its ``vt_check``
link, with sign-off's extraction of it in ``build/signoff/top_vt_check``,
and the signed-off slice with its own sign-off extraction in all eight
places), all four sessions in 2,382 s beside other runs:

====== ====== =========== =========== ============= ===========
mode   corner setup worst hold worst  hold at ports hold, edges
====== ====== =========== =========== ============= ===========
func   slow   +2.7        +4.8        +61.5         +27.7
func   fast   +188.7      -1.1        -1.1          +11.0
shift  slow   +708.8      +4.8        +61.5         +27.7
shift  fast   +793.8      -1.1        -1.1          +11.0
====== ====== =========== =========== ============= ===========

The one miss is the top's own port path ``timestamp[22]`` into
``u_time_dist/timestamp[22]`` (-1.1 ps, the endpoint that the top's
sign-off read at -0.2 ps), which the routed repair takes up. Every path into
a slice meets hold: the worst is +8.6 ps (``ev_class[18]`` into slice 1),
and ``scan_in[39]`` into slice 4, which flat timing of the ECO's fourth form
on run top-J read at -13.0 ps, is at +11.2 ps. Hold across the slice edges
is +11.0 ps at the worst. The margin at the slices' clock pins therefore
does what it was put in for; its cost is the tree stage's 160 more hold
buffers.

Routed repair, grid clean-up and sign-off
-----------------------------------------

The routed repair (``timing_fix.tcl``, 8 threads) ran twice on the swapped
database. Both times it reported 1 marker against the grid, hold -2.6 ps
and setup +1.2 ps against its margins before repair, 79 hold buffers (hold
+5.0 ps), 42 resizes for the setup that they cost (setup +2.4 ps), and 105
cells added, resized or moved, with 189 nets routed again.

- First run: detailed routing ended with 0 markers, and the final report
  stopped on PSM-0069: the whole M1 VSS rail at y = 103.68 um was
  unconnected. The marker beside the grid stack at x = 743.6 um overlapped
  the row's M1 to M2 via array, which runs the width of the die, so the
  stack removal took that array out as well. ``timing_fix.tcl`` now clears
  only a stack's M2 to M7 vias (commit ``653e491``).
- Second run (commit ``653e491``): 1 stack cleared; detailed routing left
  291, 224, 222, 7, 1, 1 and 0 markers, in 58 min at 10.5 GB at the peak.
  The final report stopped again on PSM-0069, on the stack's two M5 and M6
  patches, which pdngen draws as wires of their own and which stayed
  behind without vias. A new stage after the repair,
  ``flow/ltm_top/grid_cleanup.tcl``, removes supply patches under 2 um on
  M3 to M6 that no via of their net touches: it removed exactly those two,
  and the final report and GDS then completed.

``signoff run signoff/ltm_top.toml --out build/signoff/ltm_top`` on that
database (signoff 1.6d, about 1 h 20 min in all, the DRC group 59 min):
**SIGNOFF OPEN**, 28 groups passed, open drc and record, and none failed.

- slack: setup +3.4 ps, hold +6.0 ps, worst over both modes and the three
  corners; electrical, clocks (clock slew included), corners, sdc,
  constrained and exceptions pass.
- equiv, gatesim, lvs, routing, grid, ir (VDD 1.63%, VSS 1.60%), power
  (797.3 mW), levels (the signed-off slice) and goals pass.
- drc: open only on M4.W.3, 11,108 markers of the same kind as in runs
  top-H and top-J (the lone M4 pads of the slices' grid vias over their
  memories' supply pins; the tool row in ``signoff/pending``).
- record: the recorded top figures are still run top-E's; this run's cell
  area is 3,718.9 um2, wire length 298,510 um, hold +6.0 ps.

Flat timing on the final top
----------------------------

``make flat-timing`` on the final databases of run top-L and slice-D with
its clock fix, each with sign-off's extraction (``build/flat_timing``, 4
sessions in 2,179 s): **flat_timing PASS**.

====== ====== =========== =========== ============= ===========
mode   corner setup worst hold worst  hold at ports hold, edges
====== ====== =========== =========== ============= ===========
func   slow   +2.8        +16.9       +71.1         +25.9
func   fast   +190.4      +2.5        +5.6          +10.6
shift  slow   +708.8      +16.9       +71.1         +25.9
shift  fast   +793.8      +2.5        +5.6          +10.6
====== ====== =========== =========== ============= ===========

The port path ``timestamp[22]`` that missed by 1.1 ps before the repair now
meets, and every path into a slice meets hold.

The project's own checks on the final top
-----------------------------------------

- ``make scan-flush-top``: PASS, 68 chains shift, 56,689 flops, longest
  1,580 (667 s).
- ``make targets``: the top's floorplan, SLVT share (10.2%) and supply
  layers pass; the slice's SLVT share 2.9%; IR drop slice 0.768%, top
  1.630%, together 2.398% (limit 3%).
- ``make top-views``, then ``make top-bands``: no routing shape of the top
  (556,451) on M6 in a band, and the top's LEF leaves M6 open in the 4 bands
  (32.914 to 48.114, 51.282 to 66.482, 136.018 to 151.218 and 154.386 to
  169.586 um): PASS.

``runs/ltm_top_route.png`` is the layout picture of this database
(``make top-route-picture``).
