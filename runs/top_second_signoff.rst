Second top sign-off (run top-H)
===============================

Run top-H is the flow of commit ``7508afe`` from synthesis to GDS, on the
views of the signed-off slice (slice-D with its clock pin repair). It
carries every fix that the first top sign-off (run top-E) asked for and
that could be justified before routing:

- synthesis ties each scan flop's SE low and its SI to its own output, and
  the floorplan and the chain stitching join them;
- the grid of the record of the top grid (M7 every 87 tracks over the
  slices, hugging each slice's centre; M8 and M9 every 5.4 um; V6 cut
  pitch 0.078 um), and the M6 bands blocked over the whole die with the
  head's rows in them removed;
- the head's registers on a clock branch of their own, delayed to the
  spine's median (record of the top's clock tree);
- a slew margin of 20 in the flow's repair.

Global routing had no overflow and detailed routing ended with 0 markers
after 56 iterations in 105 minutes, with 29.3 GB at its peak. The
full sign-off ran on its base database with
``signoff run signoff/ltm_top.toml -D top_final=build/ltm_top/results/asap7/ltm_top/base``.

Results
-------

.. list-table::
   :header-rows: 1

   * - group
     - run top-E
     - run top-H
   * - slack, setup
     - +5.6 ps
     - met in every mode and corner
   * - slack, hold
     - -29.3 ps fast, 21 endpoints
     - -7.7 ps fast, 6 endpoints (``exp_tready`` into ``u_packer``)
   * - electrical, slew
     - 129 pins, worst 0.452 ns
     - 6 pins, worst 0.349 ns (``g_station[2]``)
   * - clocks
     - pass
     - fail: clock slew 264.7 ps on 181 of 4,369 pins (limit 60 ps)
   * - ir
     - 7.42% VDD, 6.21% VSS
     - 1.64% VDD, 1.73% VSS (second run, see below)
   * - equiv, gatesim
     - fail (open scan enables)
     - pass
   * - lvs, routing
     - pass
     - pass
   * - drc
     - V6.S.1-2-3 24,839 and M4.W.3 9,807 markers
     - V6.S gone; V7.AUX.1 41 markers at the slices' edges; M4.W.3 10,766 (the tool item)

The IR drop and the levels check of this run are not results. The run was
started while the slice's own sign-off was being run again in
``build/signoff/ltm_slice``, so it found no slice run: levels failed with
"no run of its own has judged this GDS", and power counted every slice at
0 mW (14.5 mW in all, against 796.9 mW in run top-E), which gave 0.80% and
1.13% of drop. The floorplan trial of the same grid at the slices' full
power gave 1.64% and 1.72% (record of the top grid). The slice's run
since gives SIGNOFF PASS on the same GDS.

A second full sign-off of the same database, run alone (no other sign-off
in the build folder) with signoff 1.6d and ``-j 8`` into
``build/signoff/top_H``, found the slice's run and counted each slice at
its 97.79 mW: power 796.8 mW, IR drop 1.6417% on VDD (11.5 mV, at slice 5)
and 1.7257% on VSS (12.1 mV, at slice 2), both within 2%, and levels
passed. ``make targets-ir`` on it gives 2.494% for the slice and the top
together (limit 3%). Every other group gave the figures above; the M4.W.3
markers (10,766) are all of the tool item's kind again. The run took 57
minutes, 3,411 s of it in DRC.

The V7 markers stand where the slices' own M7 straps end at a slice's edge
and the top's M8 straps cross it, for example at (700.01, 95.28): the M7
to M8 vias there reach past the end of the M7 strap. The slices' grid
needs its M7 straps to stop clear of the M8 crossings at the edge, or the
top's M8 to stop short of them.

Clock slew
----------

The new miss is in the tree of the stations. The leaf buffer
``clkbuf_leaf_7_clk_regs`` stands at x = 500 um in station 2's stretch of
the spine and drives 25 registers spread from x = 360 to 667 um, 22 of
them more than 40 um from it, among them
``g_station[3].u_station/in_ready[2]`` at x = 668 um, whose clock pin sees
264.7 ps of slew. The leaf was already so at the clock tree stage
(``4_cts.odb``), so it is the tree builder's clustering, not a later move.
We have not found why it made such a cluster. Run top-E's tree, built with
the head's sinks on the same net as the spine's, passed the clock slew
check, so the head branch is the first suspect, but that was not tested.
The slice had the same fault once (a register 110 um from its
leaf) and a scripted repair that moves each register more than 40 um from
its leaf to the nearest leaf on the same branch (``make
slice-clock-fix``). The top needs that repair too, in its clock stage
before routing, which takes a new run of about two hours from placement.

Clock insertion
---------------

``make top-insertion`` on this run's database with sign-off's SPEF, slow
corner: slice clock pins 477 to 555 ps (mean 518), stations 871 to 980
(mean 897), packer 874 to 891 (mean 882), time distribution 875 to 889
(mean 880). The head now sits with the stations (in run top-E the time
distribution was 28 ps behind them), but the insertion to the slice pins
is 59 ps longer than in run top-E.

Repair stage
------------

``make top-timing-fix`` started on this database with sign-off's SPEF: it
read setup +11.6 ps and hold -8.9 ps against the flow's SDC, inserted 98
buffers and resized 21 cells for slew and added 585 hold buffers (a hold
margin of 5 ps, 15 ps on the 1,732 registers that slice outputs feed). The
detailed placement moved neighbours in the spine, so 2,999 nets were
routed again. Detailed routing stopped after 35 minutes with DRT-1231 on
``u_packer/exp_tdata[503]``, and the stage routed the 173 nets around that
pin again. That second routing was stopped by hand after 20 minutes, in
its first optimization iteration with 5,530 markers, because it could not
be routed and signed off in the time left. So the top's final database is
still the base one, and the repair stage has not yet completed once. It
moved too many cells: a repair that keeps the routed cells in place needs
room beside the spine's registers, which the placement does not leave.
