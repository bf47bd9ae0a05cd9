Overflow ECO at the top
=======================

The top's ECO takes the changed slice's views and GDS into the top of record
(run top-J's final database, repair of commit ``bd9adb0``) and changes the top
only where the slices' paths miss on the new views (``eco/top_eco.tcl``). It
ran on the slice ECO's fourth form (``runs/slice_eco.rst``), which is the best
routed slice ECO but does not sign off, as issue 8 of the plan allows: setup
-25.9 ps on one clock gate enable, slew on 33 pins and 3.036% of instances
changed stay open there.

Command, on this machine (the slice ECO's result copied to
``build/ltm_slice_eco/timing_pass1`` before a second pass that was stopped,
the same files as ``overflowfix``)::

  make -o eco-slice-views top-overflow-eco \
    ECO_SLICE_RESULTS=build/ltm_slice_eco/timing_pass1 \
    ECO_TOP_START=build/ltm_top_J/results/asap7/ltm_top/timingfix/6_final.odb \
    ECO_TOP_SPEF='build/signoff/top_J_final/parasitics/{corner}.spef'

Two faults of the script showed on its first runs and are fixed:

- The check that the changed slice keeps every pin shape used one regular
  expression with a back reference over the whole LEF; it had not finished
  after 25 minutes. It now finds each pin by string search (443 pins, under
  a second).
- It timed the top on its own OpenRCX extraction, which put the slices'
  clock pins at 152 ps at the slow corner where sign-off puts them at
  405 ps, and so read hold at the slice pins as -84.8 ps (slow) and
  -49.2 ps (fast) on 589 endpoints; its repair would then have routed the
  whole top again. The top's wires do not change in this ECO, so the script
  now reads sign-off's SPEF of the signed-off top, one file a corner.

From its log::

  top_eco: the changed slice keeps its outline and 443 pins
  top_eco: slow corner, setup through the slice pins 34.9 ps
  top_eco: slow corner, hold through the slice pins 17.7 ps
  top_eco: fast corner, setup through the slice pins 253.5 ps
  top_eco: fast corner, hold through the slice pins 8.4 ps
  top_eco: the slices' paths meet timing on the changed views, so the top is left as it is

The top's database is therefore unchanged (byte for byte the start's); its
GDS is merged again with the changed slice's GDS.

Sign-off of the changed top
---------------------------

``make signoff-top-eco`` (``build/ltm_top_eco/signoff``): 26 groups pass,
setup +3.3 ps and hold +0.3 ps among them (the same as run top-J's),
clocks, electrical, IR drop, LVS, equivalence, gate-level simulation,
bench, coverage and mutants; power 799.76 mW. It is SIGNOFF FAIL on:

- frozen: error, "frozen.start is the final layout itself": the top was
  left unchanged, and ``cmp`` finds the two databases identical;
- goals: error, the 3% share's figures come from the frozen check;
- drc: the same 11,108 ``M4.W.3`` markers as run top-J (the tool row);
- levels: the changed slice's sign-off report says FAIL;
- record: no row, since no run passes.

Each stands in ``signoff/pending``.

Flat timing across the eight changed slices
-------------------------------------------

``make flat-timing-eco`` (four sessions in 975 s), sign-off's SPEF of each
level::

                             setup (ps)                          hold (ps)
  mode   corner    worst       TNS    ports   edges     worst       TNS    ports   edges
  func   slow      -25.9    -207.2      5.6    51.3       7.1       0.0     62.5    27.8
  func   fast      188.1       0.0    188.1   407.2     -13.0    -172.0    -13.0    -4.2
  shift  slow      710.1       0.0    790.4  9163.3       7.1       0.0     62.5    27.8
  shift  fast      794.1       0.0    838.9  9519.2     -13.0    -172.0    -13.0    -4.2

The setup miss is the changed slice's own (its clock gate enable, in all
eight copies). Hold misses by 13.0 ps at a port (``scan_in[39]`` into slice
4's ``scanner.g_walker[3].threshold[2][16]/SI``) and by 4.2 ps across a
slice edge (station 1's delayed timestamp into slice 1's
``event_in.lane_timestamp[12]``), where the unchanged slices read +9.5 ps
and -2.0 ps (``runs/flat_timing.rst``, run top-J): the ECO's re-routing of
every net moved the slice's input paths. Flat timing does not close after
the ECO.
