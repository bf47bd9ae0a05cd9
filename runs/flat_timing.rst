Flat timing on run top-E with sign-off's parasitics
===================================================

``make flat-timing`` timed the top of run E (``base/6_final.odb``) with the
slice's final database (``clockfix/6_final.odb``) flat, from both levels'
netlists and sign-off's extraction of each level: ``SS.spef`` at the slow
corner and ``FF.spef`` at the fast one, from ``build/signoff/ltm_top`` and
``build/signoff/ltm_slice``. The slice's SPEF is read once for each of the
eight instances. Each mode (func, shift) and corner (slow, fast) runs in a
session of its own, four in all, in 647 s on three threads. Every driver
with a load was annotated in every session.

Port reference
--------------

The first flat run gave -42.9 ps of setup and -102.4 ps of hold at the
top's ports, where the top's sign-off gave +5.6 and -22.9 ps. The flat
session read the top's SDC on the flat netlist, so ``at_mean_arrival``
took the mean over every register of the design, 52,320 of them inside the
slices, and picked a slice register as the budgets' reference pin::

    g_slice[7].u_slice/clkbuf_leaf_11_scanner.gated_clk/Y (BUFx24_ASAP7_75t_L)  659.5
    g_slice[7].u_slice/scanner.g_walker[2].buffer[24]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                        0.0  659.5 v input external delay

The top's sign-off reads the SDC with the slices as hardened blocks, which
the mean leaves out, so there the budgets count from the top's own 4,369
registers: mean 790.5 ps at the slow corner, reference pin
``g_station[3].u_station/g_skid[2].g_entry.entry[1]$_DFFE_PP_/CLK``. Each
flat session now first reads the mode's SDC in OpenROAD on the top's
database with the slice's Liberty views and the top's SPEF, with
``clock_tree_built`` set and propagated clocks, as the top's sign-off does,
and writes the constraints out with ``write_sdc``. The flat session reads
that file, so every port delay carries the same reference pin as in the
top's sign-off. The reference session, alone, gives the same worst slack as
the top's sign-off (+5.56 and -22.93 ps, func at the slow corner). The
sequential libraries are read without the ICG's clock condition, as in
sign-off, so that gated registers stay clocked in shift.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - reference pin
     - mean of the top's registers (ps)
     - arrival at the pin, flat (ps)
   * - func and shift, slow
     - ``g_station[3]...entry[1]`` (clk), ``u_reg_port/hold_addr[1]`` (reg_clk)
     - 790.5, 136.6
     - 737.7 to 841.4, 125.6 to 147.7
   * - func and shift, fast
     - ``u_packer/lane[0][106]`` (clk), ``u_reg_port/hold_addr[1]`` (reg_clk)
     - 517.3, 83.6
     - 483.7 to 551.0, 77.2 to 89.8

Results
-------

Worst slack in ps. Ports are paths from the top's data inputs or to its
outputs, slice edges are paths between registers across a slice's edge.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup, all
     - setup, ports
     - setup, slice edges
     - hold, all
     - hold, ports
     - hold, slice edges
   * - func
     - slow
     - -11.0
     - -11.0
     - +39.8
     - -24.1
     - -24.1
     - -3.7
   * - func
     - fast
     - +181.7
     - +181.7
     - +436.6
     - -29.3
     - -29.3
     - +3.1
   * - shift
     - slow
     - +718.7
     - +789.3
     - +9,151.8
     - -24.1
     - -24.1
     - -3.7
   * - shift
     - fast
     - +798.7
     - +838.3
     - +9,548.6
     - -29.3
     - -29.3
     - +3.1

Before and after, with the top's own sign-off (slices as their views):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - first flat run, setup / hold (ps)
     - flat now, setup / hold (ps)
     - top's sign-off, setup / hold (ps)
   * - func, slow
     - -42.9 / -102.4
     - -11.0 / -24.1
     - +5.6 / -22.9
   * - func, fast
     - +163.8 / -47.2
     - +181.7 / -29.3
     - +181.7 / -29.3
   * - shift, slow
     - +718.7 / -45.7
     - +718.7 / -24.1
     - +718.7 / -22.9
   * - shift, fast
     - +798.7 / -29.4
     - +798.7 / -29.3
     - +798.7 / -29.3

Worst paths:

.. list-table::
   :header-rows: 1

   * - check
     - slack (ps)
     - start, end
   * - setup, func slow
     - -11.0
     - ``ev_sojourn[153]``, ``g_slice[1].u_slice/event_in.lane_sojourn[57]`` (also ``ev_queue``
       -6.5, ``ev_valid`` -5.3, all into slice 1)
   * - hold, func slow
     - -24.1
     - ``exp_tready``, ``u_packer/keep[2]``
   * - hold, func fast
     - -29.3, -6.7, -2.2
     - ``exp_tready`` to ``u_packer/keep[2]``, ``timestamp[14]`` to ``u_time_dist/timestamp[14]``,
       ``g_station[0]...entry[62]`` to ``g_station[0].u_station/west_rb_wdata[14]/SI``
   * - hold across slice edges, slow
     - -3.7
     - ``g_slice[5].u_slice/postcard.pc_data[113]``, ``g_station[1].u_station/east_pc_data[113]``
       (three endpoints miss: ``pc_data[113]`` -3.7, ``[110]`` -3.2, ``[116]`` -0.8)
   * - hold across slice edges, fast
     - +3.1
     - ``g_slice[3].u_slice/postcard.pc_data[82]``, ``g_station[3]...g_skid[1].g_entry.entry[82]``
   * - setup across slice edges, slow
     - +39.8
     - ``g_station[1].u_station/west_rb_wdata[17]``, ``g_slice[1].u_slice/registers.request_data[17]``

Shift gives the same hold misses as func, as in the top's sign-off, since
the scan flops' D arcs keep their hold checks with ``scan_en`` high.

Ports against the top's sign-off
--------------------------------

Each port's worst flat slack (``ports.tsv``) against the worst row of the
top's sign-off report (``timing/MODE/CORNER/sta.tsv``) that starts or ends
at that port, worst of each group, func mode:

.. list-table::
   :header-rows: 1

   * - ports
     - slow setup, flat / sign-off
     - slow hold
     - fast setup
     - fast hold
   * - ``exp_*``
     - +12.7 / +11.9
     - -24.1 / -22.9
     - +181.7 / +181.7
     - -29.3 / -29.3
   * - ``timestamp``
     - +37.3 / +36.6
     - +41.2 / +42.3
     - +222.4 / +222.4
     - -6.7 / -6.7
   * - ``reg_*``
     - +789.8 / +789.8
     - +36.2 / +36.2
     - +838.4 / +838.4
     - +11.0 / +11.0
   * - ``ev_*``
     - -11.0 / +5.6
     - +94.0 / +136.0
     - +235.3 / +244.4
     - +9.5 / +34.5
   * - ``scan_in``
     - +12.0 / +22.7
     - +60.4 / +61.5
     - +239.3 / +246.3
     - +4.0 / +4.0
   * - ``scan_out``
     - +227.3 / +228.1
     - +53.4 / +52.6
     - +346.2 / +346.2
     - +32.3 / +32.2

Ports whose paths stay in the top agree port by port within 1.2 ps. Ports
whose paths enter or leave a slice differ by up to 31.9 ps of setup
(``ev_sojourn[537]``) and 50.3 ps of hold (``ev_class[30]``), and flat is
always the worse. The top's sign-off times those paths against the slice's
Liberty view, and ``write_timing_model`` gives each of the view's arcs one
table per edge, which matches the slice's late path. The view's setup arcs on
``ev_*`` then count the capture register's late clock, and its
clock-to-output arcs the launch register's late clock. For ``pc_data[113]``
the view gives 366.5 ps (falling, 1.44 fF), where the slice alone, without
derates, reaches the pin 339.5 ps after its clock early and 365.3 ps late.

Hold of slice 5's postcard into station 1
-----------------------------------------

The miss is real. At the slow corner::

    654.7 ^ g_slice[5].u_slice/postcard.pc_data[113]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
    753.2 v g_slice[5].u_slice/output848/Y (BUFx2_ASAP7_75t_L)
    804.7 v g_station[1].u_station/east_pc_data[113]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
    832.2 ^ g_station[1].u_station/east_pc_data[113]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      8.0  840.2   clock uncertainty
    -35.2  805.0   clock reconvergence pessimism
      3.4  808.4   library hold time
             -3.7   slack (VIOLATED)

The data takes 150.0 ps (98.5 ps inside the slice, 51.5 ps in the
station), and the capture clock is 142.3 ps after the launch clock once the
common path is credited. The figures on each side:

.. list-table::
   :header-rows: 1

   * - check
     - slow (ps)
     - fast (ps)
   * - flat, this endpoint
     - -3.7
     - above +3.1 (worst edge: slice 3's ``pc_data[82]``, +3.1)
   * - top's sign-off on the slice view, this endpoint
     - +14.8
     - +16.4 (``pc_data[82]``: +9.2)
   * - gap between view and flat
     - 18.5 (data at 823.2 on the view, 804.7 flat)
     - 6.1 on ``pc_data[82]``
   * - slice's own sign-off, ``pc_data[113]`` output hold against its 0 ps budget
     - +93.0
     -
   * - top's hold repair margin (``HOLD_SLACK_MARGIN``)
     - 10
     - 10

The slice keeps its output 93.0 ps beyond its budget, so the budget is not
what failed. In the assembled design each slice's registers are clocked
ahead of the top's: measured flat at the slow corner without derates, their
mean arrival is 660 to 750 ps against the top's 790.5 ps (slice 5 at 707
ps), so most of those 93 ps go to that offset. The offset is already in the
top's sign-off, since the view's arcs start at the slice's clock pin. What
the top's sign-off does not see is the 18.5 ps by which the view overstates
the early clock-to-output.

It should be fixed in the top's hold margin. The error lies in the top's
check, not in the slice, and a tighter slice budget (a negative minimum
output delay on ``pc_data``) would add delay to 129 outputs in all eight
slices and take a change of the signed-off slice to cover a fault of the view. The top's hold
repair needs at least 19 ps of view slack on these endpoints, so the
endpoints that slice outputs feed should get a margin of 25 ps. In the
top's sign-off, 102 of them lie below 30 ps at the slow corner and 436 at
the fast corner. The same margin on every top endpoint would reach 4,484
endpoints at the fast corner.

The setup miss on ``ev_*`` into slice 1 (-11.0 ps flat, +5.6 ps on the
view) has the same cause on the capture side. It belongs to the top's
setup margin on the event lanes or to a slice view that carries the early
clock, and it stays listed in ``signoff/pending``.

Fault cases
-----------

``make flat-timing-fault`` runs the check four times on broken inputs, func
at the slow corner, and each run fails for its own reason:

.. list-table::
   :header-rows: 1

   * - broken input
     - the check's line
   * - slice SPEF of the corner missing
     - ``flat_timing FAIL: .../SS.spef.absent is missing``
   * - top database newer than its SPEF
     - ``flat_timing FAIL: .../ltm_top/parasitics/SS.spef is older than .../ltm_top.odb``
   * - three nets left out of the slice SPEF
     - ``24 drivers with loads not fully annotated in func at slow (at most 0)``
   * - clk timed at 444 ps
     - ``setup misses by 455.0 ps in func at slow``

Not checked: the typical corner, and hold inside the slices against the
slice's own sign-off. The sign-off column above takes, for each port, the
worst of the rows that sign-off lists, one path per endpoint, so a port
whose endpoint has a worse path from elsewhere can read better there than
it is. The arrivals of the slices' registers were measured in a separate
session on the same inputs, outside ``make flat-timing``.

Run top-I
---------

``make flat-timing`` on run top-I's final top (``timingfix/6_final.odb``)
and the same slice, with sign-off's SPEF of each level
(``build/signoff/top_I_final`` and ``build/signoff/ltm_slice``), four
sessions in 1,340 s on two threads while other runs used the machine. Port
budgets count from the top's registers' mean arrival, 847.0 ps at the slow
corner and 560.7 ps at the fast one. Worst slack in ps:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup, all
     - setup, ports
     - setup, slice edges
     - hold, all
     - hold, ports
     - hold, slice edges
   * - func
     - slow
     - -3.2
     - -3.2
     - +34.6
     - +24.7
     - +57.8
     - +30.0
   * - func
     - fast
     - +185.8
     - +185.8
     - +384.2
     - -1.6
     - +6.5
     - -1.6
   * - shift
     - slow
     - +708.5
     - +792.6
     - +9,146.6
     - +24.7
     - +57.8
     - +30.0
   * - shift
     - fast
     - +793.8
     - +840.1
     - +9,496.2
     - -1.6
     - +6.5
     - -1.6

The setup miss is 180 endpoints of ``ev_sojourn`` into slice 3's event
input registers (worst ``ev_sojourn[315]``), which the top's sign-off on the
slice's view passes; the top's flow kept 15 ps more setup at the slices'
clock pins for this, and the view still reads these paths at least 3 ps
better than flat timing. The hold miss is slice 2's ``pc_data[80]`` into
station 2's skid entry (7.0 ps of total over all endpoints), where the
flow kept 10 ps more hold on registers that slice outputs feed. On the
base database, before the threshold swaps, setup was -7.7 ps and hold the
same -1.6 ps. Both stay open in ``signoff/pending``.

Run top-J
---------

``make flat-timing`` on run top-J's final database (threshold-swap repair
of commit ``bd9adb0``) and the slice's final database, with sign-off's
SPEF of each (``FLAT_TOP_SPEF=build/signoff/top_J_final/parasitics/{CORNER}.spef``,
``FLAT_DIR=build/flat_timing_J``). From its summary:

::

                             setup (ps)                          hold (ps)
  mode   corner    worst       TNS    ports   edges     worst       TNS    ports   edges
  func   slow        2.5       0.0      5.6    52.8       7.1       0.0     62.5    24.9
  func   fast      188.1       0.0    188.1   418.7      -2.0      -4.6     -2.0     9.5
  shift  slow      710.1       0.0    790.4  9164.8       7.1       0.0     62.5    24.9
  shift  fast      794.1       0.0    838.9  9530.7      -2.0      -4.6     -2.0     9.5

Setup meets in every mode and corner (-3.2 ps at a port in run top-I), and
hold across the slices' edges meets with 9.5 ps (-1.6 ps in run top-I).
The one miss is hold at a port: ``ev_port[109]`` into slice 4's
``event_in.lane_port[13]`` (-2.0 ps, 4.6 ps of total), whose path at the
top is one input buffer (``input4708``, LVT); the rest of it, six buffers,
is the slice's. The top's sign-off, on the slice's fast view, passes it:
the view reads hold inside the slice better than flat timing does, as
sign-off's notes on partitions warn (4 to 6 ps). It stays open in
``signoff/pending``; its fix is either more hold on the slice's event
inputs in the slice's budget or a hold buffer at the top's port, which
needs the routed repair that has not converged at the top.

Why the views read port hold into a slice better than flat timing
----------------------------------------------------------------

Read on the fourth form of the overflow ECO, the worst port path into slice
4 (``scan_in[39]`` to ``scanner.g_walker[3].threshold[2][16]/SI``) has
+11.0 ps of hold in the top's sign-off setting on the slice's fast view and
-13.0 ps flat (``build/flat_timing_eco``): the same top clock and data
arrivals, but a hold requirement at the slice's pin of 124.8 ps in the view
against 147.3 ps flat (220.9 ps of slice clock insertion to the register,
6.2 ps of hold time, 79.8 ps of slice data path). The view is written from
an SDC without derates, while flat timing puts the constraints' 1.05 late
derate on the slice's clock path and 0.95 early derate on its data path;
that accounts for about 15 of the 22.5 ps. ``ev_port[110]`` into slice 4
reads +15.2 ps on the view and -6.8 ps flat (22.0 ps apart).

Threshold swaps at the top with a slice input margin (tried, not kept)
---------------------------------------------------------------------

A variant of the top's threshold-swap stage added 25 ps to the hold
uncertainty of the checks at the slices' clock pins and let the hold pass
take up to ten clock buffers above a slice (and keep hold buffers out of
the setup swaps). On run top-J's routed database (in ``build/ltm_top_K``)
it cleared the slices' inputs but left hold -6.8 ps at the top's own
``timestamp`` ports and setup -1.5 ps at a station, with 15 swaps taken back
for setup: the clock buffers above slice 4 also clock stations and the time
distribution. On the ECO's top it stopped at -4.1 ps (with the margin).
The scripts were returned to their form of run top-J, which stays the top
of record, and the pre-ECO port hold miss (-2.0 ps) stays open. The
overflow ECO instead repairs hold at the slice's inputs 30 ps beyond the
slice's budget (runs/slice_eco.rst, fifth form), which serves every
instance.

The margin in the top's repair (run top-L)
------------------------------------------

The port and slice-edge hold misses are now met where the cause lies: in
the top's repair, which times its paths into the slices on the views. From
commit ``c0950c2``, ``flow/ltm_top/margins.tcl`` gives the checks at the
slices' clock pins 35 ps more hold uncertainty in the tree stage and at
global route, 28 ps in the threshold-swap and routed repair stages, and
``eco/top_eco.tcl`` judges the changed views with 25 ps; the gap that these
cover is 22 to 24 ps (the two paths above). The slice's overflow ECO no
longer adds 30 ps to every input but holds each input to the signed-off
slice's hold slack less 1 ps (``runs/slice_eco.rst``, sixth form). Run
top-L (``runs/top_fourth_run.rst``) is the first top built so; its tree
stage put 295 hold buffers (run top-J: 135). Flat timing on its
threshold-swapped database (before the routed repair; sign-off's extraction
of each level) meets hold on every path into a slice, the worst +8.6 ps
(``ev_class[18]`` into slice 1; ``scan_in[39]`` into slice 4 is at +11.2 ps,
-13.0 ps on the ECO's fourth form on run top-J), and across the slice edges
+11.0 ps; setup is +2.7 ps (func slow, ``exp_tready`` into the packer). Its
one miss, -1.1 ps at the fast corner in func and shift, is the top's own
port path ``timestamp[22]`` into ``u_time_dist/timestamp[22]``, which the
top's sign-off read at -0.2 ps on the same database and which the routed
repair stage takes up (``runs/top_fourth_run.rst``).

Run top-L's final databases: PASS
---------------------------------

``make flat-timing`` on run top-L's final database (after its routed repair
and grid clean-up, commit ``653e491``) and the signed-off slice, each with
its own sign-off extraction (``build/flat_timing``, 4 sessions in 2,179 s):
**flat_timing PASS** in func and shift at the slow and fast corners. Setup
+2.8 ps (func slow), hold +2.5 ps (func and shift fast), +5.6 ps at the
top's ports and +10.6 ps across the slices' edges; no net unannotated. The
figures per mode and corner are in ``runs/top_fourth_run.rst``. Flat timing
of the overflow ECO (``make flat-timing-eco``) was not run on the sixth form,
whose slice does not sign off.

After the memory supply pads
----------------------------

``make flat-timing`` of 2026-12-25 on run top-L and the signed-off slice
with its memory supply pads (``runs/top_drc.rst``), each level on its new
sign-off extraction, 2 jobs beside other runs (2,337 s): PASS. The figures
moved by at most 0.1 ps from the run before the pads (hold +2.5 to +2.4 ps).
Clock means for the port budgets as before (clk 847.4 / 561.2 ps, reg_clk
137.0 / 83.5 ps at slow / fast)::

                             setup (ps)                          hold (ps)
  mode   corner    worst       TNS    ports   edges     worst       TNS    ports   edges  unannotated
  func   slow        2.8       0.0      3.9    52.2      16.9       0.0     71.1    26.0            0
  func   fast      190.4       0.0    190.4   421.8       2.4       0.0      5.6    10.6            0
  shift  slow      708.8       0.0    790.5  9164.2      16.9       0.0     71.1    26.0            0
  shift  fast      793.8       0.0    838.9  9533.8       2.4       0.0      5.6    10.6            0

``make targets`` on the same databases passed: slice and top IR drop
together 2.398% (top 1.630%).
