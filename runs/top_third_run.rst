Third top run (run top-I)
=========================

Run top-I is the flow of commit ``920d35a`` from synthesis to GDS, on the
same slice views as run top-H (slice-D with its clock pin repair), in its
own build folder. It carries the fixes that run top-H's sign-off asked for
and that could be made before routing.

Changes against run top-H
-------------------------

V7 cuts at the slices' edges (``pdn.tcl``)
   Each of run top-H's 41 V7.AUX.1 markers is a 1 nm sliver at
   y = 95.279 to 95.280 um, the north edge of the south row of slices
   (95.31 um). The slices' grid ends its M7 straps at the slice's edge, and
   an M8 strap of the top ran from 95.28 to 96.88 um, so M7 and M8 overlapped
   over 31 nm only; pdngen put a row of V7 cuts into that sliver, and the cuts
   reached 1 nm past the M8 edge. The M8 straps (one rail every 2.7 um, 1.6
   um wide) now take the offset nearest to the old 0.5 um at which every
   slice edge lies at least 0.25 um from every strap edge: 0.278 um, with
   0.252 um to spare (``pdn: M8 offset`` in the floorplan log). M9 and the
   slices' M7 are unchanged.

Clock slew on a stretched leaf (``post_cts.tcl``)
   Run top-H's tree builder made one leaf drive 25 registers over 307 um of
   the spine, and 181 clock pins missed the 60 ps clock slew limit. At the
   tree stage each register more than 40 um from its leaf buffer now moves
   to the nearest leaf buffer with fewer than 32 loads on the same branch,
   as the slice's clock pin repair does on the routed slice. In run top-I
   93 registers moved; some stayed 40 to 104 um from their leaf because no
   nearer leaf had room. The head branch and the leaf trim then ran as
   before (head median 887.0 ps against the spine's 884.7 ps; 224 trim
   buffers ahead of 112 leaves).

Repair margins (``margins.tcl``)
   One file now gives the tree stage's repair and the repair stage on the
   routed top the same extra margins: 10 ps more hold on the 1,735
   registers that slice outputs feed (flat timing read those paths up to
   19 ps worse than the slice's view), 20 ps more hold on the 868 registers
   that input ports feed (at the tree stage only; sign-off read -7.7 ps
   where the flow had repaired to +10), and 15 ps more setup at the slices'
   clock pins (flat timing read setup into a slice 16.6 ps worse than the
   view). The routed repair keeps its routed cells locked while it
   legalizes new ones, so that only new and resized cells move.

Tree stage and global route
---------------------------

At the tree stage setup repair met with 2 buffers and 6 resizes, and hold
repair inserted 135 buffers and stopped at -17.3 ps against its margins
(RSZ-0064), at ``u_packer/packed_count[2]``. At global route, after 145
slew buffers, setup met (+0.03 ps with the slices' 15 ps) and hold stopped
at -29.2 ps against the margins, at ``u_packer/keep[3]``: -9.2 ps on
sign-off's 8 ps of uncertainty.

Why the packer's port paths resist hold repair
-----------------------------------------------

A timing report of the global-route database (sign-off's port reference,
the flow's margins) shows the cause. The port budgets count from the
registers' mean clock arrival, which sign-off takes at one reference
register of the spine. For ``exp_tready`` into ``u_packer/keep[3]`` the
reference is at 935.2 ps at the slow corner and 543.0 ps at the fast
corner; the packer's register is at 823.1 ps and 632.2 ps. The head's
branch thus runs 112 ps early at the slow corner and 89 ps late at the fast
corner, against a spine branch that has more cell delay in it. The fast
corner's lateness is the hold miss; the slow corner's earliness leaves only
6.4 ps of setup on ``packed_count[1]``, so a hold buffer there breaks
setup, and repair stops. A hold buffer costs about 2.4 times its fast delay
at the slow corner (``HB4xp67``: 34.0 and 82.7 ps).

The repair stage on the routed top therefore repairs setup again after its
hold repair, without removing buffers, so that the packer's port paths can
take hold buffers and win back setup by sizing.

Routing, repair and sign-off
----------------------------

Global routing had no overflow. Detailed routing took 94 minutes on 8
threads (23.0 GB at the peak); it held 4 M3 spacing markers from iteration 4
to about iteration 40 and ended with 0. The flow's final report, on its
own extraction and with the margins above, read setup -4.5 ps and hold
-19.4 ps.

A sign-off run of the base database (timing groups only, stopped before
DRC) read setup -4.5 ps on 4 endpoints at the slow corner (station 2 into
station 3's postcard data, behind a hold buffer ``HB4xp67``), hold met
(+5.6 ps), and slew over 0.32 ns on 2 pins (0.3235 and 0.3206 ns).

``make top-timing-fix`` then ran its first stage, threshold swaps that
change no wire (``vt_fix.tcl``), on sign-off's SPEF of the base database:
8 LVT cells on the failing setup paths (six of them hold buffers) and the
drivers of 9 nets over the slew limit less 5% took the SLVT twin of the
same outline and pins; no swap had to be taken back for hold. The stage's
own timing then read setup +3.8 ps (with the slices' extra 15 ps) and hold
+3.5 ps, so the placing and routing repair did not run. The final database
is the base one with 17 cells swapped, and only the GDS was written again.

Sign-off of that final database (``-D top_final=.../timingfix``, 58
minutes on 8 cores, ``build/signoff/top_I_final``):

.. list-table::
   :header-rows: 1

   * - group
     - run top-H
     - run top-I, final database
   * - slack
     - hold -7.7 ps on 6 endpoints
     - met: setup +6.2 ps, hold +5.6 ps, every mode and corner
   * - electrical
     - slew over on 6 pins
     - pass
   * - clocks
     - clock slew 264.7 ps on 181 pins
     - clock slew 184.7 ps on 123 pins (limit 60 ps)
   * - drc
     - V7.AUX.1 41 markers; M4.W.3 10,766 (tool item)
     - V7.AUX.1 none; M4.W.3 10,766 (tool item)
   * - ir
     - 1.64% VDD, 1.73% VSS
     - 1.63% VDD, 1.60% VSS
   * - power
     - 796.8 mW
     - 796.9 mW
   * - equiv, gatesim, lvs, routing, levels
     - pass
     - pass

So the run closed hold, slew and the V7 markers, and left the clock slew.

Clock slew
----------

The far-register move cut the worst clock slew from 264.7 to 184.7 ps, but
the fault is wider than one stray leaf. A count of every leaf of the final
database (leaf buffer, registers, half-perimeter of its registers) shows
the tree builder's leaves in the spine driving about 31 registers each over
60 to 193 um; the stations' registers lie in a strip about 12 um high along
the 760 um spine, and the builder's own cluster limits let a leaf stretch
along it. The move found no nearer leaf under 32 loads for the registers of
the widest leaves. A trial of the tree stage alone on run top-I's placed
database with ``-sink_clustering_size 16 -sink_clustering_max_diameter 40``
gave 429 leaves of at most 79 um, and at the slow corner on placement
wires no register clock pin over 60 ps, against 148 in run top-I's tree on
the same estimate (worst 311 ps in both, at a slice's clock pin, which
sign-off's clock slew check passed in run top-I). Run top-J is the flow with
those limits.

Flat timing
-----------

``make flat-timing`` on the final databases of both levels with sign-off's
SPEF of each: func slow setup -3.2 ps at a port (``ev_sojourn[315]`` into
slice 3; -7.7 ps on the base database before the swaps, -11.0 ps in run
top-E), and func and shift fast hold -1.6 ps across a slice edge (slice 2's
``pc_data[80]`` into station 2's skid entry; -3.7 ps in run top-E). The
ports' hold, -29.3 ps in run top-E, now meets. Both misses stay open.

Run top-J
---------

Run top-J is the flow of commit ``273d8da``: run top-I's flow with the
tree's leaves held to at most 16 sinks within 40 um (``CTS_ARGS``). Its
tree stage gave 429 leaves, and the far-register move then moved 90
registers. Global routing had no overflow; setup repair there stopped at
-25.0 ps against the slices' extra 15 ps (into ``g_slice[0]``'s
``ev_sojourn``). Detailed routing took 109 minutes on 8 threads and 35.8
GB at its peak (23.0 GB in run top-I) and ended with 0 markers; a slice
ECO routing beside it was stopped to keep memory.

``make top-timing-fix``: the threshold swaps (3 for setup, 8 slew drivers)
took setup from -9.6 to +3.3 ps but left hold at -6.7 ps, so the placing and
routing repair ran. Sign-off of the swaps' database (timing groups only,
``--only parasitics,slack,clocks,electrical``, ``build/signoff/top_J_vtfix``):

- clocks: pass, clock slew included (184.7 ps on 123 pins in run top-I);
- electrical: pass; setup: met (+3.3 ps);
- hold: -6.0 ps at the fast corner on 16 endpoints, worst ``timestamp[22]``
  into ``u_time_dist``, in both modes.

The placing and routing repair inserted 33 hold buffers (hold +5.0 ps
against its margins, which broke setup to -72.6 ps on the packer's
``exp_tready`` paths), then repaired setup again with 41 resizes (35 of
them threshold swaps) and one clone: 68 cells added, resized or moved, 107
nets to route again. Detailed routing stopped on a pin without access
point (``u_packer/exp_tdata[503]/SI``, the same pin as in run top-H's
repair), the stage routed the 179 nets around it again, and its second
detailed routing went from 754 to 522, 1,118 and 752 markers in four
iterations. It was stopped as not converging. Like run top-H's repair, it
shows that routing new cells into the routed spine does not converge with
this router; the hold miss of run top-J (16 port endpoints, 6.0 ps) needs
either more hold margin on the port-fed registers at the tree stage or a
repair that places its buffers where pin access is free.

Run top-J, repaired by threshold swaps alone
--------------------------------------------

The repair stage of commit ``bd9adb0`` on run top-J's routed base database
(``make -o top-final top-timing-fix TOP_DIR=build/ltm_top_J``, against
sign-off's extraction of that database). Tool lines, from its log:

::

  vt_fix: before
  worst slack max -9.6
  worst slack min -6.7
  vt_fix: 3 cells swapped for setup
  vt_fix: 8 drivers swapped for slew
  vt_fix: 33 clock cells above the ports' reference registers keep their threshold
  vt_fix: hold round 0 leaves setup -16.2 ps at u_packer/packed_count[2]$_SDFF_PN0_/D from exp_tready
  vt_fix: hold round 0, 6 cells swapped for setup
  vt_fix: hold round 0, 13 swaps, worst hold -2.2 ps
  vt_fix: hold round 2, 1 swaps, worst hold -0.2 ps
  vt_fix: 15 cells swapped for hold, 0 taken back for setup

Diagnosis. The hold miss was 16 ``timestamp`` inputs into ``u_time_dist``,
whose data path is an input buffer and a hold buffer, both LVT already, so
a slower threshold was not available there; the capturing registers'
leaf was clocked 72 ps after the ports' reference register at the fast
corner. The stage now clocks those leaves earlier by giving the leaf
buffer, and if needed up to five buffers above it, their SLVT twin (same
outline and pins, so no wire changes), never a buffer that also clocks a
port's reference register. Clocking the packer's port registers earlier
broke setup from ``exp_tready`` (-16.2 ps); setup swaps on those paths ran
again after each hold round and met it. A first form without that step
took back its branch swaps and stopped at -3.6 ps of hold; a second form
with four levels stopped at -1.6 ps.

The stage's own timing still read hold -0.2 ps, so it wrote ``missed``; the
flow now lets sign-off decide (``--only parasitics,slack,electrical`` on the
swaps' database): slack and electrical passed, so the routed repair, whose
detailed routing has not converged at the top (runs top-H and top-J), did
not run. The final database is the swaps' database with its report and
GDS.

Full sign-off of run top-J's final database (``build/signoff/top_J_final``,
not recorded since it does not pass):

- slack: setup +3.3 ps, hold +0.3 ps (figures ``setup_slack_ns=0.003338``,
  ``hold_slack_ns=0.000324``), 30 of 30 items;
- clocks: every check passes; the group failed only on the pending row for
  run top-I's clock slew, now removed;
- electrical, equivalence, gate-level simulation, LVS, routing, grid, IR
  drop, power (797.25 mW), levels and goals: pass;
- DRC: open on the tool row ``M4.W.3`` alone, 11,108 markers of the same
  kind (tried again with signoff 1.6d as asked);
- record: open, run top-J's figures differ from run top-E's recorded ones.

Run top-J is now the top of record (``build/ltm_top`` links to it on this
machine).
