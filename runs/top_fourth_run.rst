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
  30th and 1 after the 34th; it was still routing, two and a half hours
  in, when this record was written, so run top-L has no routed database,
  repair stage, sign-off or flat timing yet. (Run top-J's routing also
  held a few markers for about 35 iterations before it ended with 0.)
