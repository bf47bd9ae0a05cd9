Runs
====

Each row is one flow run that reached the stage given. Setup and hold are
the worst slack at the slow corner (hold at the fast corner where marked),
from the flow's own report scripts with placement or global-route
parasitics unless the stage says extracted. Area is the standard-cell area
without macros. Records of the runs that decided something are beside this
file.

.. list-table::
   :header-rows: 1

   * - run
     - level, commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - synth-d4, d8, d16
     - slice, ``ec05f77``
     - synthesis
     - ..
     - ..
     - ..
     - ..
     - ..
     - 5,035 / 5,180 / 5,400
     - `slice_synthesis_depth.rst`
   * - slice-A
     - slice, ``e4b1cb7``
     - global route
     - -2.5
     - -7.6
     - +11.4
     - 0
     - not routed
     - ..
     - `slice_first_grt.rst`
   * - slice-B
     - slice, ``6f77c05`` (flow of ``4e18b22``)
     - global route; detailed route stopped in pass 1
     - +9.0
     - 0
     - +11.2 (+2.6 fast)
     - 0
     - 15,102 after pass 0
     - ..
     - `slice_first_grt.rst`
   * - top-A
     - top, ``1615901``
     - placement
     - +123.9
     - 0
     - +8.6
     - 0 (trial global route)
     - not routed
     - 2,722
     - ..
