Slice, first run to global route: the bank loop's select fan-out
================================================================

The first slice run went through placement, clock tree and global route on
the RTL of commit ``e4b1cb7`` (collision depth 4), with the floorplan,
scan and power-grid scripts of the flow as they then stood. Timing is from
the flow's own report script (``make slice-timing``) at the slow corner,
with placement parasitics up to the tree and global-route parasitics after
it.

.. list-table::
   :header-rows: 1

   * - database
     - WNS (ps)
     - TNS (ps)
     - bank loop slack (ps)
     - worst hold (ps)
   * - 3_place (ideal clocks)
     - +44.7
     - 0
     - +100.1
     - +7.6
   * - 4_cts
     - +4.3
     - 0
     - +89.4
     - +19.2
   * - 5_1_grt
     - -2.5
     - -7.6
     - +42.7
     - +11.4

The whole slice was within the issue's bound of -44 ps at every stage, but
the bank loop lost 47 ps between the tree and global route and ended below
the 60 ps that the loop must keep for the overflow change. The loop's worst
path at global route::

  g_bank[1].histogram_bank.fetch_select[4]$_DFF_P_/QN (SDFHx1)      64.0   364.0
  place4522/Y (BUFx6f_ASAP7_75t_L)          fanout 43              38.4   402.4
  place4521/Y (BUFx3_ASAP7_75t_L)           fanout 19             105.1   507.5
  _43374_/Y (OA222x2_ASAP7_75t_L)                                  45.8   553.3
  _43376_/Y (OA211x2_ASAP7_75t_L)                                  45.7   598.9
  ...                                       decay shift, increment
  g_bank[1].histogram_bank.loop_value[28]$_DFF_P_/D                       1092.0
  slack (MET)                                                              42.7

A one-hot select register of the five-way forwarding mux drove all 60
counter bits, and its buffer tree took 143 ps before the first mux gate.
Four of the five sources are registers that exist a stage earlier (the
macro's read data and the loop, write and first history registers, which
move on at the fetch edge), so commit ``6f77c05`` selects among them into
the read data register one stage ahead. The loop keeps a 2:1 select between
that register and the loop register itself, and the second history
register is gone. Both benches pass on the change, and a bench run with the
stage-ahead select pointed at the wrong register failed in the decay,
reset and quantile runs.

The rerun on the changed RTL is recorded in the table of runs.
