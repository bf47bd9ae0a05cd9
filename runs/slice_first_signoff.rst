Slice run C: first routed slice and first full sign-off
=======================================================

Run C took the slice from synthesis to GDS with the flow of commit
``ec8b2d6`` (RTL of ``6f77c05``), then ran ``signoff run
signoff/ltm_slice.toml`` on ``6_final.odb``. Global route repeated run B
exactly (WNS +9.0 ps, bank loop +87.5 ps, 0 overflow). Detailed routing took
20.5 minutes on 11 threads with a 16 GB peak and ended with 0 violations
after its last pass. The whole run, synthesis to GDS, took about 45 minutes.

Sign-off ended in SIGNOFF FAIL with 24 groups passed, DRC and LVS among
them. The failures:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
     - fix for the next run
   * - ir
     - VDD 4.61% (32.3 mV), VSS 3.63%, limit 1%
     - The worst node sits on a register-file macro under an M6 band. A
       macro's 45 supply rails on M4 met one or two 0.12 um M5 straps, and
       its whole current ran along them to the nearest M6 strap.
     - M5 straps of 0.216 um at a 1.08 um pitch over the macros, and at a
       2.7 um pitch (was 5.4) over the cells
   * - slack
     - hold -0.04 ps at the fast corner, 1 of 13,751 endpoints, both modes
     - a scan path (``scanner.g_walker[0].buffer[59]`` to
       ``loop_value[10]/SI``), repaired to 10 ps at global route and
       10 ps worse once extracted
     - ``HOLD_SLACK_MARGIN`` 20
   * - electrical
     - slew 0.3264 ns at 11 pins, fast corner, limit 0.32 ns
     - a 92-pin net driven by a ``BUFx10``, within the limit at global
       route
     - ``SLEW_MARGIN`` 20
   * - structure
     - ``rb_wdata[31:24]`` unread
     - No slice register is wider than 24 bits.
     - The interface now says that bits 31:24 are ignored, and the bits are
       listed under ``[[allow]]``.
   * - record
     - no row in ``runs/signoff.csv``
     - The run was not made with ``--record``.
     - the final run is made with ``--record``

Figures from the run: setup slack +25.1 ps, 40,218 cells in synthesis,
6,103.8 um² of cell area, 264,260 um of wire, 97.1 mW in the sustained
workload. The flow's own report on the extracted database read setup
+104.3 ps and bank loop +200.2 ps at the slow corner, with clock latencies
about 100 ps shorter than the global-route estimate. Sign-off's +25.1 ps is
the figure that counts. DRC ran on 36 of the die's 180 windows, and 11,986
markers in 14 rules that stock blocks also break were not judged.

What was not checked: IR drop at the top, and the slice inside the top.
