IR hot spots
============

Static drop at the power-virus load, from sign-off's voltage files of the release run (``make signoff`` in a clean checkout of commit 9b47fbb): the shard's run for the drop inside a shard, and the top's run for the drop of the top's grid.
The specification's limit is 18.9 mV (3% of 0.63 V) on each rail at 1.25 times the virus power, for each shard instance with the top.
``checks/ir_levels.py`` adds the two levels' drops for each copy and rail, and ``checks/ir_map.py`` draws the maps and finds the hot spots.

Shard instances
---------------

Sign-off's top run draws each copy's current at the middles of its M6 supply pins, so the top's drop at a copy is one figure, at the copy's middle line.

.. list-table:: Drop at 1.25 times the virus power, top and shard added
   :header-rows: 1

   * - Instance
     - Rail
     - Top at the pins
     - Shard's own worst
     - 1.25 x sum
     - Margin to 18.9 mV
   * - ``u_shard0``
     - VDD
     - 9.81 mV
     - 2.01 mV
     - 14.78 mV
     - 4.12 mV
   * - ``u_shard1``
     - VDD
     - 9.34 mV
     - 2.01 mV
     - 14.18 mV
     - 4.72 mV
   * - ``u_shard2``
     - VDD
     - 6.75 mV
     - 2.01 mV
     - 10.96 mV
     - 7.94 mV
   * - ``u_shard3``
     - VDD
     - 6.43 mV
     - 2.01 mV
     - 10.55 mV
     - 8.35 mV
   * - ``u_shard0``
     - VSS
     - 6.12 mV
     - 2.50 mV
     - 10.76 mV
     - 8.14 mV
   * - ``u_shard1``
     - VSS
     - 6.55 mV
     - 2.50 mV
     - 11.30 mV
     - 7.60 mV
   * - ``u_shard2``
     - VSS
     - 9.24 mV
     - 2.50 mV
     - 14.66 mV
     - 4.24 mV
   * - ``u_shard3``
     - VSS
     - 9.45 mV
     - 2.50 mV
     - 14.93 mV
     - 3.97 mV

The west copies are worse on VDD and the east ones on VSS, because the VDD bump columns lie 18 to 22 um from the west copies' middle line and the VSS columns as far from the east ones'.
There the current of the whole copy reaches its bump column through M8, which now runs every 6.25 um a rail, after climbing the M7 pair that stands on the middle line (run record 'Top grid at the shard middles').

Inside the shard
----------------

.. list-table:: Hot spots of the shard's own run (the same in every copy)
   :header-rows: 1

   * - Rail
     - Drop
     - 1.25 x drop
     - Place (shard um)
     - Near
   * - VSS
     - 2.50 mV
     - 3.12 mV
     - (131.4, 62.6)
     - the leaf buffers of the keyed-state fetch clock, 12.6 um from the keyed-state SRAM ``u_state_ram1``
   * - VSS
     - 2.39 mV
     - 2.99 mV
     - (20.2, 69.1)
     - the SRAM clock buffer ``sram_clock_1`` at the order RAMs' pin edge
   * - VDD
     - 2.01 mV
     - 2.51 mV
     - (20.2, 68.8)
     - the same SRAM clock buffer and the order RAMs' pin edge
   * - VDD
     - 1.65 mV
     - 2.06 mV
     - (74.8, 28.9)
     - a clock tree buffer near the middle of the shard's clock tree (``clkbuf_4_0_0_clk_regs``)

The worst VSS spot is the one that the plan expects, where the keyed-state SRAMs, their fetch clock and the decay logic meet.
It lies on the M1 and M2 rails between the M5 straps (every 5.4 um a rail, 0.12 um wide), which meet the M6 straps and the shard's supply pins every 5.4 um.
The shard's share of the drop is at most 0.5% (3.15 mV) at the virus power, and the worst spot is at 2.50 mV.
The shard's grid was not changed: the spot has 0.65 mV to that share, and the worst copy's sum with the top has 3.97 mV to the specification's limit.

The top's own cells
-------------------

The top's own cells see at most 5.67 mV on VDD, at a clock buffer west of the column (``clkbuf_3_2_0_clk_regs``, 91.2 um, 131.0 um), and 6.51 mV on VSS, at the SRAM clock buffer beside the touch SRAMs in the column (``sram_clock_1``, 189.7 um, 130.1 um), next to the clock root.
That is the column hot spot that the plan expects. At 1.25 times the power it is 8.14 mV, 10.8 mV within the limit.
The column has the top's rails, M5 and M6 straps every 5.4 um, the M7 pairs, M8 and the M9 bump straps, and the touch SRAMs are joined from M5 to their M4 supply bars.

Maps
----

``runs/ir_top_vdd.png`` and ``runs/ir_top_vss.png`` are the top's maps, in which each shard copy shows as one point at its middle, where sign-off draws its current.
``runs/ir_shard_vdd.png`` and ``runs/ir_shard_vss.png`` are the shard's.
The project's stand-in (``checks/ir_top.py``), which spreads each copy's current along its pins, puts the top's worst drop in the column at the clock root and the touch SRAMs (4.84 mV on VDD, 6.47 mV on VSS) and reads at most 1.03% of 0.63 V.
