Slice power in the sustained workload
=====================================

The slice draws 97.8 mW in the sustained workload, four events a clock
spread over the banks, against the plan's 36.5 mW (21.5 mW of macros and
15 mW of logic). The top draws 796.9 mW, eight slices and 14.6 mW of its own
logic. We took the slice apart to find where the power goes. Nothing was
rebuilt and no RTL was changed. Every figure here comes from the full
sign-off of run slice-D with its clock pin repair (commit ``c704376``,
SIGNOFF PASS), whose database is the slice's final one.

What we read from that run's sign-off folder:

- ``report.json``, for the power figures
- ``power/instances.tsv``, the power of each of the 99,474 instances
- ``power/clocks.log``, the instances that sign-off counts as clock and as sequential
- ``activity/activity.tcl``, the activity that the power check annotated, with each pin's transitions
  a second and share of time high from the workload on the final netlist (233.1 to 16,217.1 ns, 18,000
  cycles of 888 ps, 4.0 updates a clock)

We also read the database's netlist (``6_final.v``) for the connections,
and the typical and slow ASAP7 Liberty and the ``fakeregfile_128x64`` and
``fakeram7_128x64`` Liberty for pin directions, leakage and the macros'
clock energy. Power is at the typical corner (0.7 V, 25 C) with extracted
parasitics, as sign-off computes it.

The tables come from ``scripts/power/slice_power.py``. From the
repository's root, after a slice sign-off run, it takes about 20 seconds::

    python3 scripts/power/slice_power.py > build/power_study/slice_power.txt

``--signoff`` and ``--netlist`` point it at another run.

Power by kind
-------------

From ``report.json``::

    power_mw 97.79, internal_power_mw 67.60, switching_power_mw 7.45, leakage_power_mw 1.24,
    clock_power_mw 8.51, sequential_power_mw 8.99, combinational_power_mw 5.90, macro_power_mw 74.39

Internal, switching and leakage add up to 76.3 mW, but the kinds add up
to 97.8 mW. The 21.5 mW between them is the ``[power.macro_mw]`` table of
the slice's limits (2.5 mW for each register file and 1.5 mW for the
quantile table, the figures that the specification's IR budget takes),
which sign-off adds to each macro on top of its Liberty power. The macro
figure therefore holds each macro twice, once by its model and once by the
budget's figure.

.. list-table:: Slice power by kind, run slice-D with its clock pin repair (mW)
   :header-rows: 1

   * - kind
     - cells
     - internal
     - switching
     - leakage
     - total
     - plan
   * - macros, Liberty
     - 9
     - 51.61
     - 0.12
     - 1.16
     - 52.89
     - 21.5
   * - macros, figures added by the limits
     - 9
     -
     -
     -
     - 21.50
     - none
   * - clock (tree buffers and gates)
     - 759
     - 5.08
     - 3.43
     - 0.01
     - 8.51
     - 15 for all logic
   * - sequential
     - 6,540
     - 8.16
     - 0.81
     - 0.02
     - 8.99
     -
   * - combinational
     - 41,691
     - 2.76
     - 3.08
     - 0.05
     - 5.90
     -
   * - total
     - 48,999
     - 67.60
     - 7.45
     - 1.24
     - 97.79
     - 36.5

The slice's logic draws 23.4 mW, not 76 mW. The record *Top run E: first
routed top and first full sign-off* took 97.8 mW less the plan's 21.5 mW of
macros as logic, but the macros draw 74.4 mW as sign-off counts them. Against the plan, the logic
is 8.4 mW over, the macro models 31.4 mW over, and the added figures
another 21.5 mW. At the top, the same split gives 423 mW of macro models,
172 mW of added figures, 187 mW of slice logic and 14.6 mW of top logic.

Power by unit
-------------

The flip-flops and macros belong to a unit by their hierarchy name, and
the clock tree by the gate or root that it hangs from. Each logic cell is
traced forward to the registers, macros and ports that it feeds and goes to
their units in equal shares. Logic that reaches only scan inputs or scan
enables is scan. The crossbar has no registers, so its logic is the logic
that feeds the collision queues from the event input's registers alone.
Hold buffers stand apart.

.. list-table:: Slice power by unit, Liberty power without the added figures (mW)
   :header-rows: 1

   * - unit
     - flops
     - macros
     - macros
     - cells
     - total
     - clock tree that clocks it
   * - banks
     - 2,236
     - 8
     - 49.73
     - 5.87
     - 55.59
     - 3.79
   * - clock tree buffers and gates
     -
     -
     -
     - 8.51
     - 8.51
     -
   * - scanner (walkers)
     - 1,520
     -
     -
     - 3.46
     - 3.46
     - 2.27
   * - quantile table
     - 677
     - 1
     - 3.16
     - 0.15
     - 3.32
     - 0.12
   * - event input
     - 448
     -
     -
     - 1.87
     - 1.87
     - 0.92
   * - hold buffers, functional paths
     -
     -
     -
     - 1.10
     - 1.10
     -
   * - registers
     - 735
     -
     -
     - 1.06
     - 1.06
     - 0.75
   * - postcard
     - 748
     -
     -
     - 0.51
     - 0.51
     - 0.30
   * - collision queues
     - 176
     -
     -
     - 0.46
     - 0.46
     - 0.36
   * - scan (hold buffers on scan paths, scan enable)
     -
     -
     -
     - 0.30
     - 0.30
     -
   * - crossbar
     -
     -
     -
     - 0.10
     - 0.10
     -
   * - other (202 cells with no load)
     -
     -
     -
     - 0.01
     - 0.01
     -
   * - total
     - 6,540
     - 9
     - 52.89
     - 23.40
     - 76.29
     - 8.51

Of the event input's 1.87 mW, 0.47 mW is the four 24-bit threshold
compares, which see fresh sojourns every cycle and are needed. Of the
tree's 8.51 mW, 428 ``BUFx24`` buffers draw 8.10 mW.

Clock gates
-----------

The slice has nine integrated clock gates (``ICGx2``). We traced each
gate's output through the tree to the flip-flops and macros behind it. A
gate's enable duty is its gated clock's transitions against the root
clock's (2.252e9 a second in ``activity.tcl``).

.. list-table:: Clock gates in the workload, run slice-D with its clock pin repair
   :header-rows: 1

   * - gate
     - flops
     - macros
     - enable duty
     - tree (mW)
     - flops (mW)
   * - none (root clock)
     - 751
     - 1 (quantile table)
     - 100%
     - 1.56
     - 1.60
   * - ``g_bank[0..3].histogram_bank.clock_gate``, each
     - 559
     - 2
     - 100%
     - 0.90 to 1.02
     - 1.02 to 1.06
   * - ``scanner.scanner_gate``
     - 1,520
     -
     - 100%
     - 2.26
     - 2.29
   * - ``registers.counter_gate``
     - 346
     -
     - 100%
     - 0.44
     - 0.49
   * - ``postcard.postcard_gate``
     - 748
     -
     - 25.4%
     - 0.30
     - 0.30
   * - ``quantile_table.table_gate``
     - 674
     -
     - 13.0%
     - 0.11
     - 0.12
   * - ``registers.config_gate``
     - 265
     -
     - 11.4%
     - 0.05
     - 0.04

Six of the nine gates are open in every cycle. The bank gates must be,
since every bank takes an update every clock. The walkers' gate opens on
``walk_en``, which stays set, and the counter gate opens when any of the
ten counters counts, which the accepted-event counter does every clock.
From each flip-flop's own clock pin activity, 21.1% of the slice's 6,540
flip-flop clock pins are held off on average, all of them behind the
postcard, table and configuration gates.

A flip-flop clocked every cycle with no data activity draws 1.41 uW (the
median of 1,760 such flip-flops), so the flip-flops' clock pins draw about
7.3 mW of the 9.0 mW sequential power. With the tree, the clock takes
about 15.8 mW of the 23.4 mW of logic.

Causes
------

The macros' clock pins
~~~~~~~~~~~~~~~~~~~~~~

This is the largest cause. The ``fakeregfile_128x64`` Liberty gives
``rclk`` and ``wclk`` an internal energy of 1.345 pJ for each rising and
each falling edge, whatever ``ren_in`` and ``wen_in`` are, and
``fakeram7_128x64`` gives its ``clk`` the same. ``ltm_rf_128x64`` ties both
clock pins to the bank clock, which runs every cycle, and
``ltm_quantile_table`` clocks its macro from the ungated ``clk``. Each
clock pin then draws 3.03 mW.

.. list-table:: Macro clock pins against their port enables (mW)
   :header-rows: 1

   * - pins
     - count
     - enable high
     - clock power
     - while disabled
   * - register file ``rclk``
     - 8
     - 63.5 to 64.5%
     - 24.24
     - 8.73
   * - register file ``wclk``
     - 8
     - 49.5 to 50.5%
     - 24.24
     - 12.12
   * - quantile table ``clk``
     - 1
     - 6.8%
     - 3.03
     - 2.82
   * - total
     - 17
     -
     - 51.51
     - 23.67

A bank reads one macro of its pair for each update and the other for its
walker in about 28% of cycles, so a register file reads in 64% of cycles.
It writes in 50%.

We propose that ``ltm_rf_128x64`` clocks ``rclk`` through an
``ltm_clock_gate`` enabled by ``read_enable`` and ``wclk`` through one
enabled by ``write_enable``, and that ``ltm_sp_128x64`` clocks ``clk``
through one enabled by ``enable``. The expected saving is 23.7 mW a slice (20.9 mW in the
banks, 2.8 mW in the table), 189 mW at the top. The enables must then reach
their gates an ICG setup ahead of the edge, earlier than they reach the
macro pins now, and the slice closed with +4.3 ps of setup slack, so this
needs a timing trial. The clock tree hook that takes the macros' clock pins
off the tree would find them behind the new gates. The saving rests on the
fakeram models. A real memory's idle clock costs far less than an access,
so with real models both the figure and the saving would be smaller.

Registers loaded in every cycle without need
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These registers are clocked every cycle and take new data every cycle,
while the data is used in only a few of them. For each we take the share
of cycles in which its control flop is high as the duty that a gate would
have. The saving is the registers' own power, their share of their tree
and the logic behind them that would stop toggling, times one less that
duty.

.. list-table:: Candidates for gating, estimated from the activity of run slice-D with its clock pin repair (mW)
   :header-rows: 1

   * - module, registers
     - flops
     - now
     - duty from
     - duty
     - saving
   * - ``ltm_bank``, ``second_data_*`` and ``second_result_*``
     - 572
     - 3.01
     - ``second_read_valid``
     - 28.4%
     - 2.15
   * - ``ltm_bank``, ``writeback_value``, ``writeback_word``
     - 272
     - 0.93
     - ``writeback_valid``
     - 0.0%
     - 0.92
   * - ``ltm_scanner``, ``threshold``
     - 480
     - 1.36
     - ``product_valid`` over four walkers
     - 6.7%
     - 1.27
   * - ``ltm_scanner``, ``word_sum*`` and ``total``
     - 156
     - 0.46
     - ``word_sum_valid``
     - 13.5%
     - 0.40
   * - ``ltm_scanner``, second pass (``buffer`` to ``quantile``)
     - 600
     - 1.87
     - ``scaled_valid``
     - 54.0%
     - 0.86
   * - ``ltm_scanner``, ``threshold_source``, ``product_*``
     - 54
     - 0.16
     - ``threshold_active``
     - 27.0%
     - 0.12
   * - ``ltm_scanner``, ``result_data``
     - 84
     - 0.24
     - ``result_valid``
     - 1.7%
     - 0.24
   * - ``ltm_slice_regs``, counters 1 to 9 and their increments
     - 307
     - 0.82
     - counter bit 0 transitions
     - 0.8%
     - 0.81
   * - ``ltm_event_in``, ``smp_queue``, ``smp_class``, ``smp_port``, ``smp_sojourn``, ``smp_bucket``
     - 140
     - 0.68
     - ``smp_valid``
     - 1.8%
     - 0.67
   * - ``ltm_event_in``, ``smp_timestamp``
     - 48
     - 0.22
     - ``pick_valid``
     - 7.1%
     - 0.20
   * - total
     - 2,713
     - 9.75
     -
     -
     - 7.64

The bank's second read path loads ``second_data_value`` from the macro's
read data in every cycle, and that data follows the update reads, so its
bits change in 0.21 to 0.23 of cycles (and ``second_result_value`` and
``writeback_value`` in 0.16 to 0.22), while the path carries a walker or
register word in 28% of cycles. The workload has no decay tick, so no
write-back happens at all. Its logic behind includes the decay of
``second_result_value``, the register block's ``HIST_DATA`` capture and
the walkers' word sum and buffer, which all follow the same data (0.96 mW).
We propose a gate on each stage of the path, enabled by the stage's
valid (``second_read_valid``, ``second_data_valid``, and
``second_result_valid`` with ``second_result_writeback`` for the write-back
register), which saves 3.1 mW. Every reader of these registers already qualifies them
with the valid.

The walkers' gate is open whenever ``walk_en`` is set, yet most walker
registers load rarely. The 480 threshold flip-flops load four times a
queue, and their outputs change in 0.4% of cycles. We propose
gates inside ``ltm_scanner`` for each group, enabled by the load conditions
that the RTL already has (``product_valid`` for the walker's own
thresholds, ``word_sum_valid``, ``consume`` and ``scaled_valid``,
``threshold_active``, the last compare for ``result_data``), which save
2.9 mW in all.

The counter gate keeps all ten 32-bit counters clocked while only the
accepted-event counter counts every clock and the postcard counter in 7%
of cycles. One gate a counter in ``ltm_slice_regs``, enabled by that
counter's increment or clear, would save 0.8 mW.

``ltm_event_in`` loads the ``smp_*`` fields of every lane in every cycle
(0.42 to 0.50 transitions a bit a cycle), though a lane has a sample in
1.8% of cycles. Loading a lane's fields only when its sample flag is set,
and the timestamp when any lane's is, through one gate a lane, would save
0.9 mW. Synthesis now shares some of these flip-flops with ``upd_entry``,
which loads every cycle, so about 40 flip-flops would return.

The bank pipeline itself (``issue`` to ``history1``) is valid in every
cycle of this workload and is not a cause.

Flow causes
~~~~~~~~~~~

These are not RTL causes, but they are large enough to note. The clock tree
is built of ``BUFx24`` alone (428 buffers, 8.10 mW, each driving about 16
sinks). In the typical LVT Liberty at 10 ps input slew, a ``BUFx24`` takes
about 5.7 fJ of internal energy a cycle, a ``BUFx12f`` 2.8 fJ and a
``BUFx8`` 1.9 fJ, and a ``BUFx8`` input has a third of the capacitance. A
tree of smaller buffers could save an estimated 2 to 3 mW, which a clock
tree trial would have to show against the skew window of the port budgets.

The 8,699 hold buffers draw 1.39 mW. Of them, 1,259 sit on paths from the
input ports (0.52 mW), where the slice budgets' 0 ps minimum input delay
asks for hold delay against the inner clock latency, and they toggle with
the event data. Another 4,002 sit on scan paths (0.29 mW).

Leakage
-------

.. list-table:: Leakage by threshold voltage, run slice-D with its clock pin repair (uW)
   :header-rows: 1

   * - cells
     - count
     - typical corner
     - share
     - slow corner, estimated
   * - macros
     - 9
     - 1,160.1
     - 93.9%
     - 1,160.1
   * - LVT
     - 47,568
     - 60.9
     - 4.9%
     - 591.1
   * - SLVT
     - 1,422
     - 15.1
     - 1.2%
     - 90.2

Leakage is 1.24 mW, 1.6% of the 76.3 mW of Liberty power, and dynamic
power is 75.05 mW. The macros hold 94% of it, 128.9 uW each by the fakeram
models. Of the cells' 76 uW, LVT cells draw 80% and the SLVT cells, 2.9% of
the cells, 20%. At SS, 0.63 V and 100 C, scaling each cell by the ratio of
its slow to typical Liberty leakage gives 0.68 mW for the cells, still
small. The fakeram models have one corner, so their leakage stays.

Summary
-------

.. list-table:: Proposed changes and their estimated savings a slice (mW)
   :header-rows: 1

   * - change
     - kind
     - saving
   * - gate each macro port's clock with its enable
     - RTL, wrappers
     - 23.7
   * - gate the bank's second read path by stage
     - RTL, ``ltm_bank``
     - 3.1
   * - gate walker register groups by their load conditions
     - RTL, ``ltm_scanner``
     - 2.9
   * - load the sample fields only on a sample
     - RTL, ``ltm_event_in``
     - 0.9
   * - one gate a counter
     - RTL, ``ltm_slice_regs``
     - 0.8
   * - clock tree of smaller buffers
     - flow
     - 2 to 3
   * - no added macro figures in the power sum
     - limits
     - 21.5

The RTL changes together would take the slice from 97.8 to about 66.5 mW
as sign-off counts it, and from 76.3 to about 45 mW without the added
figures. The RTL is frozen, so each change waits for a decision, and each
would need the benches, equivalence with the change and a new sign-off.

What was not checked: no change was built or measured, and the savings are
estimates from this run's activity, taking a gate's duty as that of its
control flop. The workload has no decay tick, so the walkers' write-back
path is idle in it.
Power is at the typical corner only. A logic cell that feeds several
registers is shared among them equally. The macro figures rest on the
abstract fakeram models.
