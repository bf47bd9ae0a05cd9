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
