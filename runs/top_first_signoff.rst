Top run E: first routed top and first full sign-off
===================================================

Run E took the top from synthesis to GDS with the flow of commit
``80d39cc`` on the views of slice run D (before the slice's clock pin repair),
then merged the slice's final GDS into the top's and ran ``signoff run
signoff/ltm_top.toml`` on ``6_final.odb`` with the slice views written from
the repaired database. The repair moved one register's clock pin inside the slice,
so the two sets of views differ in the arcs of one timestamp input.

Global routing ended with 0 overflow (11.9% of the resources used, none
of M7), and detailed routing with 0 violations after 64 minutes on 8
threads (20 GB). The clock stage gave setup -0.9 ps and hold +1.2 ps at the
slow corner, and hold -13.9 ps on 12 endpoints at the fast corner, before
global routing. The flow's report on the extracted top read setup +5.6 ps
and hold -22.9 ps at the slow corner and -29.3 ps at the fast corner.

Sign-off figures: setup +5.6 ps, hold -29.3 ps, 13,491 cells in
synthesis, 3,483.5 um² of the top's own cell area, 287,620 um of wire and
796.9 mW in the sustained workload (each slice at the 97.8 mW of its own
run). The run took about 30 minutes, most of it in DRC.

Sign-off verdicts:

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figure or cause
   * - size, placement, grid, routing, levels and 16 more
     - pass
     - 23 groups pass in all, among them LVS, clocks, crossings, mutants and
       levels, which judges the slice's own SIGNOFF PASS
   * - structure, crossings
     - pass
     - after ``exp_tlast`` (high on every beat) was listed under
       ``[[allow]]`` and the register port's crossings under
       ``[[crossing]]``; the first attempt of this run failed both
   * - rtl, lvs
     - pass
     - LVS passed once the top's GDS held the slice's layout (the first
       attempt had an empty ``ltm_slice`` cell)
   * - slack
     - fail
     - hold -22.9 ps slow, -27.3 ps typical, -29.3 ps fast on 21 of 10,760
       endpoints, worst ``exp_tready`` to ``u_packer/keep[2]``. Setup met.
   * - electrical
     - fail
     - slew 0.452 ns against 0.32 ns at 129 pins of a station net
       (``g_station[1]``), slow corner
   * - ir
     - fail
     - VDD 7.42% (52 mV inside slice 6), VSS 6.21%, against 2%. The slice
       alone drops 0.77%.
   * - equiv
     - fail
     - every register differs between the synthesized and the final
       netlist, while the RTL against the final netlist passes
   * - gatesim
     - fail
     - the synthesized netlist fails all 10 bench runs (the first register
       access is never acknowledged); the final netlist passes all 10
   * - drc
     - fail
     - 24,839 markers of V6.S.1-2-3 in the spine, where the grid's M2-to-M7
       via stacks take pdngen's default V6 arrays, and 9,807 of M4.W.3 near
       the south slices' spine edge (cause not found). The deck ran on 324
       of the die's 1,617 windows.

The equivalence failure and the failing simulation of the synthesized
netlist have one cause. The top's synthesis maps every flop straight to the
scan flop ``SDFHx*`` and leaves its SE and SI pins open until the floorplan
(``flow/ltm_top/synth.tcl``), so in the synthesized netlist every flop has a
free scan enable. The slice swaps its flops in the database at the floorplan
and passes both checks. The fix is to tie SE low in synthesis and join it to
``scan_en`` at the floorplan, which needs a new top run. The IR drop was not
analysed by a run of its own. By estimate, eight slices of 97.8 mW draw
about 5 W/mm² through the top's M7 to M9 straps (0.544, 1.6 and 1.6 um
every 10.8 um), fed at the 70 pin shapes on M9, so the grid needs wider or
denser straps. The plan's budget was about 300 mW for the whole top
(2.6 W/mm²), and the measured 796.9 mW is 2.7 times that. The
slice logic was read here as 76 mW, the slice's 97.8 mW less the plan's
macros. The later breakdown by kind (record of the slice's power) shows
23.4 mW of logic and 74.4 mW of macros, whose models charge every clock
edge. The grid and the budget both need revisiting. The hold
and slew misses need a repair stage on the routed top. Each miss stands in
``signoff/pending``.

Own checks on the final databases (slice after its clock pin repair, top of run E):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make scan-flush-top``
     - pass: 68 chains shift, 56,689 flops, longest 1,580, 307 s
   * - ``make scan-flush-slice``
     - pass: 8 chains, 6,540 flops, longest 818
   * - ``make flat-timing`` (the flow's SPEF of each level)
     - fail: see the table below
   * - ``make targets-ir``
     - fail: 0.77% + 7.42% against 3%

Flat timing, both levels' final netlists, the slice's parasitics read once
for each instance:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ps)
     - hold (ps)
     - across slice edges, setup / hold (ps)
   * - func
     - slow
     - -42.9 (``u_packer/keep[0]`` to ``exp_tkeep[1]``)
     - -102.4 (``exp_tready`` to ``u_packer/keep[2]``)
     - +39.8 / -3.7
   * - func
     - fast
     - +163.8
     - -47.2
     - +253.1 / -8.4
   * - shift
     - slow
     - +718.7
     - -45.7
     - +6,483.6 / +22.2
   * - shift
     - fast
     - +798.7
     - -29.4
     - +6,703.2 / +9.4

The worst paths across the slice edges are slice 5's ``pc_data`` into
station 1 (hold -3.7 ps, 124 paths) and station 1's register write data
into slice 1 (setup +39.8 ps). Flat timing reads the flow's own SPEF of
each level, not sign-off's per-corner extraction, and its port figures
come from the top's constraints on a flat clock tree, so they differ from
sign-off's at the ports.
