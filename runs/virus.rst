Power-virus run
===============

The power virus is the bench run ``+test=workload``: one event per cycle on keys spread evenly over the four shards, with price and quantity alternating between 0101 and 1010 patterns.
Sign-off's power check simulates it on each level's final netlist at the signed-off period and takes the activity from that run.
The figures below are from ``python3 checks/virus.py`` in the release run (``make signoff`` in a clean checkout of commit 9b47fbb), on the shard build of commit 04eb71b and the top build of commit d899227.

Stimulus and bench
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - events in the virus run
     - 1,500, one a cycle with no gap (1,506 in the stimulus file, with the set-up events ahead of them)
   * - keys
     - 64, on 64 keyed-state entries, and an entry comes back after 64 events at the soonest
   * - events per shard
     - 375 each (25.00%)
   * - cycles of the whole bench run
     - 2,094, at 1.176 ns
   * - rate
     - 1,000 cycles for 1,000 events
   * - alerts checked
     - 384

Activity and power
------------------

Sign-off annotated every pin of each level from the simulation: 94,831 of 94,831 in the shard and 81,345 of 81,345 at the top.
The power is the mean over all 2,094 cycles, reset, set-up and drain included, at TT.

.. list-table:: Power by group (mW)
   :header-rows: 1

   * - Group
     - Shard
     - Top (shard copies as macros)
   * - internal
     - 17.29
     - 8.10
   * - switching
     - 1.60
     - 2.02
   * - leakage
     - 1.36
     - 0.52
   * - clock
     - 1.88
     - 1.84
   * - sequential
     - 1.83
     - 1.90
   * - combinational
     - 2.01
     - 2.07
   * - macro
     - 22.13
     - 117.44
   * - total
     - 27.85
     - 123.24

.. list-table:: Power by level (mW)
   :header-rows: 1

   * - Part
     - Power
   * - the top's own cells
     - 5.81
   * - the top's two touch SRAMs
     - 6.04 (2.42 mW of Liberty power and 0.6 mW added, each)
   * - four shard copies
     - 4 x 27.85 = 111.40
   * - each shard's cells
     - 5.72
   * - each shard's six SRAMs
     - 22.13 (four 256x64 at 2.42 + 0.6 mW, two 256x128 at 2.42 + 2.6 mW)
   * - whole block
     - 123.24

The energy of the run is 68.58 nJ in each shard and 303.49 nJ in all, over 2,462.5 ns.

What the figures rest on
------------------------

- The fakeram Liberty has only a typical view (tt_1.0_25.0 at 0.7 V), and its power is about 2.4 mW a macro. Sign-off adds the configuration's ``macro_mw`` to reach the given 3 mW (256x64) and 5 mW (256x128), so every SRAM figure, and every power and IR figure that includes one, is an estimate.
- The simulation has no cell delays, so glitch power is left out.
- The mean covers the whole bench run. The virus events fill about 1,500 of its 2,094 cycles, so the power inside the virus window alone is higher than the mean, and it was not measured.
- The IR checks take this power, and ``checks/ir_levels.py`` scales the drops by 1.25 for the specification's margin.
