Slice synthesis at three collision-queue depths
===============================================

The first synthesis of ``ltm_slice`` was run at ``COLLISION_DEPTH`` of 4, 8
and 16 to set the depth. Each run is the flow's synthesis step
(``make slice-synth COLLISION_DEPTH=N SLICE_VARIANT=depthN``) on the RTL of commit ``ec05f77``,
with LVT and SLVT cells, an empty adder map and ``-noabc`` in the flow's
settings, mapped at the slow corner for 888 ps. Counts are from
``synth_stat.txt`` and include ABC's buffers; the nine macros are counted
as cells.

.. list-table::
   :header-rows: 1

   * - depth
     - cells
     - flip-flops
     - buffers (BUFx2)
     - area with macros (um2)
   * - 4
     - 39,270
     - 6,800
     - 2,888
     - 7,643
   * - 8
     - 40,374
     - 6,964
     - 3,043
     - 7,788
   * - 16
     - 41,901
     - 7,288
     - 3,131
     - 8,008

All three lie well above the plan's estimate of 24,000 cells, so the depth
nearest it is 4, and the RTL default is now 4. The queues are not what
makes the slice large: each doubling of the depth adds only 1,100 to
1,500 cells. Most of the cells are the 6,800 flip-flops of the bank
pipelines, the walkers' accumulators, the p99 copy (640 bits) and the
register block, together with their muxes. The slice stays under the
48,000 cells of the specification's limit.

The depth sets the rate under bank imbalance. The slice bench's imbalance
run (random queue numbers, four events a clock) measured, with
``signoff run signoff/ltm_slice.toml --only lock,design,bench``:

.. list-table::
   :header-rows: 1

   * - depth
     - updates per clock
     - events dropped
   * - 8
     - 3.81
     - 4.75%
   * - 4
     - 3.64
     - 9.12%

The sustained workload, one event per bank per clock, gives 4.0 updates
per clock at either depth, with no drops.
