Overflow ECO on the slice
=========================

The overflow ECO changes the bank loop's saturation rule (specification,
Overflow). It is taken on the signed-off slice database
(``build/ltm_slice/results/asap7/ltm_slice/clockfix/6_final.odb``, run
slice-D with its clock pin repair) by the stages of ``eco/physical.mk``,
each a script that starts from the previous stage's files. The frozen RTL,
flow and tests are not changed: ``make eco-sources`` applies
``eco/rtl.patch`` and ``eco/tests.patch`` to a copy in ``build/eco/src``.

Stages
------

1. ``eco-slice-synth``: the patched RTL through the slice flow's own
   synthesis (the sign-off reference netlist of the ECO), and once more up
   to technology mapping only, as generic gates, so that the patch can find
   the selects of the new logic (``eco/logic_synth.tcl``).
2. ``eco-slice-patch`` (``eco/netlist_patch.py``): registers of the start
   netlist and of the new synthesis are paired by name, then by function;
   every endpoint (register and macro inputs, clock gates, output ports) is
   compared, by equal structure or by a z3 proof, and the fan-in cones of the
   changed ones are mapped to cells and written as a patch.
3. ``eco-slice-layout`` (``eco/slice_eco.tcl``, ``eco/route.tcl``): the
   patch applied to the signed-off database, each new cell placed at the
   median of the pins that it joins and legalized with every other cell
   locked, the new registers clocked from the nearest leaf of their own
   tree and stitched into the nearest scan chain, then repair and routing.
4. ``eco-slice-timing`` (``eco/slice_timing.tcl``): setup and hold repair of
   the routed ECO against sign-off's extraction of it, sizing first.
5. ``eco-slice-report``: the instance count against the start and the bank
   loop's slack before and after.

Patch
-----

From ``netlist_patch.log``: of 14,570 endpoints 307 changed (74 in each of
the four banks, one at each histogram macro, 3 in the register block); 6,540
registers kept (34 of them paired by function), 29 new (bit 63 of six word
registers and ``fetch_halved`` in each bank, and bit 31 of ``HIST_DATA0``),
none removed. The new logic maps to 1,440 cells (29 of them registers);
7 tie cells that held the macros' spare bits low are removed.

Layout stage
------------

After placement and the stage's own repair (32 slew buffers, 6 resizes, 30
hold buffers on scan inputs), the flow's estimate read +4.3 ps setup and
+0.2 ps hold; but the new nets had no parasitics then, since sign-off's
SPEF of the start covers only the old ones. An incremental route of the
patched database ended with 1,929 shorts and spacing markers around the new
cells, since the database keeps no global route of its old nets, so the
stage routes every signal net again from a new global route: 0 markers in
92 minutes on 4 threads, 26.6 GB at the peak.

The routed layout then read, at the slow corner on the final report's
extraction: worst setup -84.5 ps (``registers.hist_data0[31]``, through a
``NOR2x1`` driving a long wire), 21 failing endpoints, and the bank loop at
-16.4 ps, against +91.8 ps on the start. Hence the timing stage.

Timing stage
------------

On sign-off's extraction of the routed ECO, both corners: before repair
-84.5 ps setup and -12.4 ps hold. Sizing and threshold swaps alone (20
cells: 6 up, 14 to a faster threshold) brought setup to +6.9 ps against a 5 ps
margin, and 11 hold buffers brought hold to +2.0 ps.

The first routing of this stage was incremental: the nets of the changed
cells were routed again. Detailed routing stopped three times on pins
without access points (DRT-1231), at ``registers.counter_value[4][30]/SI``
and ``scanner.g_walker[2].scaled_last/SE`` among them, and each time the
nets of the cells within 2 um were routed again too; it then ended with 655
markers (303 shorts, 187 end-of-line keep-outs, 104 spacing) spread over the
whole slice. The stage now routes the whole slice again, as the layout
stage does.
