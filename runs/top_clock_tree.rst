Top clock tree and spine congestion
===================================

The top balances its own registers against the slices' internal
registers, so its tree is long: the registers' median arrival came out
between 670 and 810 ps at the slow corner, depending on the slice views.
Four trial runs on the placed top decided how the tree is built. Each ran
the clock tree stage and global routing only, with the flow of the commit
named and slice views from the run named. Figures are from
``make top-timing`` at the corner given.

.. list-table::
   :header-rows: 1

   * - trial
     - slice views
     - change
     - hold slow / fast (ps)
     - hold buffers
     - global route
   * - 1
     - slice run C at its tree
     - stock tree, insertion delay of the slice views counted
     - -49.0 / -60.7
     - 414, repair stopped
     - not run
   * - 2
     - same
     - buffers ahead of each clock gate to the free registers' mean
     - +9.6 / +9.9
     - 5,702, 4,296 of them in the spine
     - overflow at 30 iterations, stopped
   * - 3
     - slice run C, routed
     - the same trim leaf by leaf, to the registers' median
     - -24.8 / -43.3
     - 249
     - overflow in the spine under the postcard pins, stopped
   * - 4
     - slice run D at global route (pins spread)
     - late free leaves moved beside a leaf on time, HB delay cells free
     - +2.9 / -64.3
     - 273
     - not run

Trial 1. The tree builder puts clock gates on the same branch as the
slices, since neither is a register, and pulls that branch ahead by the
slices' internal latency. The registers behind the 21 gates came out 20 to
80 ps ahead of the free ones. Trial 2 delayed each gate to the free
registers' mean, and hold repair then passed, but only with 5,702 buffers.
Those came from a second cause: the free registers of one station spread
over 100 ps (578 to 681 ps at the slow corner), because the register tree
is an H-tree over a die 3.8 times wider than tall whose sinks lie in the
12 um spine and the head.

Trial 3 trimmed every leaf (a clock gate or the last buffer ahead of a
group of registers) to the registers' median, which brought every leaf
within 47 ps and the hold buffers down to 249. Global routing still
overflowed: 9,130 of 19,800 overflowed edges lay in one 25 um stretch of
the spine at the east third of column 2. The postcard and timestamp pins of
both slices of a column sat in the east third of their edges (117.9 to
177.5 um), and the station between them, packed under the pins, overflowed.
The slice now places those pins in groups of eight along 60 to 178 um
(postcard) and 30 to 60 um (timestamp), and the stations spread along their
columns (run picture ``ltm_top_place.png``).

Trial 4 showed the last defect of the stock tree: a few leaves hung on
branches 100 to 300 um away (a register in station 2 on a leaf in the head
region), with long-wire buffers on the way, up to 1,006 ps against a median
of 809 ps. The clock stage now moves each free leaf more than 30 ps behind
the median onto the parent net of the nearest leaf that is on time, within
250 um, before the trim. Moving the late registers themselves instead
overloaded the few leaves near the head and left one leaf at 2,045 ps. The
HB delay cells, which the platform bars with every xp cell, are free at the
top, because each remaining hold miss took up to ten ``BUFx2``.

What is still open: at the fast corner the head region stays up to 90 ps
behind the median (``u_time_dist``), since its leaves have no on-time leaf
near, and hold repair leaves the misses on the ``timestamp`` inputs into
``u_time_dist``. The figures of the final top run are in ``runs.rst``.

Insertion, split by level
-------------------------

``scripts/clock/insertion.tcl`` measures the clock's arrival at every
register and memory clock pin of a routed database with sign-off's SPEF,
one corner a session. The slice's own tree (slice-D with its clock pin
repair, ``SS.spef`` and ``FF.spef`` of its sign-off):

.. list-table::
   :header-rows: 1

   * - corner
     - registers
     - min (ps)
     - mean (ps)
     - max (ps)
   * - slow
     - 6,566
     - 102.2
     - 297.3
     - 350.7
   * - fast
     - 6,566
     - 63.3
     - 189.1
     - 243.0

The slice's own insertion is under the 350 ps at which a new slice tree
would pay, so the slice keeps its tree. The top of run top-E, root to each
part, at the slow corner:

.. list-table::
   :header-rows: 1

   * - sinks
     - pins
     - min (ps)
     - mean (ps)
     - max (ps)
   * - slice clock pins
     - 8
     - 412.3
     - 459.4
     - 499.5
   * - stations
     - 2,824
     - 812.7
     - 843.6
     - 896.5
   * - packer
     - 1,038
     - 820.4
     - 831.0
     - 871.7
   * - time distribution
     - 114
     - 837.7
     - 871.6
     - 874.4

The top's registers sit about 300 ps after the slice
clock pins, which is the slice's own insertion, so the tree builder
balanced them against the slices' registers as intended. What stays long
is the 412 to 500 ps from the port to the slice pins: the tree starts from
the centroid of all sinks, halfway along the 764 um die, and the port is
at the east edge.

Head branch
-----------

The clock enters beside the head, but the head's registers came back from
the centroid last: at the fast corner ``u_time_dist`` and ``u_top_regs``
were 85 ps after the stations (585 against 500 ps), and the tree stage's
hold repair stopped at -42.7 ps with 430 buffers (run top-F, the new grid
and synthesis with the stock tree). The clock stage now gives the head's
388 sinks a branch of their own at the port (``pre_cts.tcl``), and after
the tree a chain of buffers ahead of that branch brings the head's median
register to the spine's (``post_cts.tcl``). Run top-G, the same database
with the head branch, at the tree stage with placement parasitics:

.. list-table::
   :header-rows: 1

   * - run
     - head median vs spine (fast)
     - setup (slow)
     - hold (fast)
     - failing hold endpoints
     - hold buffers at the tree stage
   * - top-F
     - +85 ps
     - -2.4 ps
     - -42.4 ps
     - 77
     - 430
   * - top-G
     - +14 ps (509.7 against 495)
     - +7.6 ps
     - +0.2 ps
     - 0
     - 57

The head branch took 3 buffers (head median 734.1 ps before, 784.3 after,
spine 780.6 ps at the slow corner). Top-F's routing was stopped in favour
of top-G.

What was not done: a trunk of our own along the spine with a tap a column.
The port-to-slice-pin insertion of about 400 ps at the slow corner is the
stock tree's, and the registers' median stays near 750 ps. A trunk would
shorten the first and so the second, but every register would still have
to follow the slices' own 300 ps, and the head branch alone cleared the
hold misses that the tree caused.
