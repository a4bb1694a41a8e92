Top grid at the shard middles
=============================

The whole sign-off run of the top's final database (build of commit 3d5d980) read a static drop of 14.3 mV (2.28%) on VDD at ``u_shard0`` and 13.7 mV (2.17%) on VSS at ``u_shard3``, against the top's 1.9% (11.97 mV).
The IR check through the hierarchy read 20.44 mV against 18.9 mV for the same reason.

Cause
-----

Sign-off's analysis draws each shard copy's current at the middle of each of its M6 supply pins.
Every pin runs the width of the shard, so the 21 middles of each rail lie on one line down the middle of the copy, at x = 85.27 um for the west copies and 315.73 um for the east ones.
From there the current climbed the nearest M7 strap of its rail and crossed M8 to the nearest bump column of that rail.
At ``u_shard0`` the VDD bump straps stand at 67.5 and 107.5 um, 18 and 22 um from the line, while VSS straps run over it.
At ``u_shard3`` it is the other way round, so each copy's worst rail is the one whose bump column is far from its middle.
With M8 at a 12.5 um pitch for each rail, about 4.9 mA per M8 strap crossed those 20 um.

Trials
------

Each trial rebuilt the top's grid on a copy of the final database of commit 3d5d980 (``runs/trials/regrid.tcl``) and solved it with the analysis of the IR stand-in, ``checks/ir_top.py``, with every shard pin left whole as sign-off takes it (``runs/trials/grid_drop.py``).
The power is that of the top's sign-off run, with each copy at its shard run's 27.85 mW.
This analysis feeds the rails at the 16 um pads, where sign-off feeds points on the M9 straps under them, and it read 13.2 mV for the grid that sign-off read at 14.3 mV.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - as built (M7 every 10.8 um a rail, M8 1.6 um wide every 12.5 um)
     - 13.20 mV
     - 12.80 mV
   * - M8 every 6.25 um
     - 11.00 mV
     - 10.70 mV
   * - M8 2.0 um wide every 6.25 um
     - 10.80 mV
     - 10.40 mV
   * - M8 every 6.25 um, M7 in pairs on the middle lines
     - 8.86 mV
     - 8.67 mV
   * - M8 2.0 um wide every 6.25 um, M7 in pairs on the middle lines
     - 8.11 mV
     - 7.95 mV

The denser M8 alone took 2.2 mV off, and the M7 pairs another 2.1 mV.
The new grid is the fourth row.
M8 stays 1.6 um wide, because the technology LEF asks two cuts of any via into an M8 wire wider than 1.805 um, and the wider strap gave only 0.75 mV more.

Change
------

- M8 carries no signal at the top, so it now runs at a 6.25 um pitch for each rail, with 1.525 um between the straps.
- M7 stands in VDD and VSS pairs 0.6 um apart, one pair astride the middle line of each column of shards. The pitch is the one nearest 10.8 um that repeats exactly from the west line to the east one (21 pitches of 10.974 um). ``flow/grid_orchid_top.tcl`` derives it from the shards' places. The M7 area in each pitch is as before, and the free M7 between the pairs is 9.3 um wide instead of 4.9 um.

The analysis takes a shard's current at its pin middles, while the shard itself draws it wherever its own M5 straps cross those pins, every 5.4 um.
The M7 pairs therefore answer mainly sign-off's model of the copies, while the denser M8 lowers the drop in either model.

Sign-off
--------

The top was built again on the new grid (commit 547f73b, with the other changes of that commit) and signed off in a whole run from a clean checkout of commit d750f52 (``make signoff``).
Its ir check read 9.81 mV (1.56%) on VDD and 9.45 mV (1.50%) on VSS, within the 11.97 mV limit, where the grid before read 14.3 and 13.7 mV.
The release run on the final database of the slew round read the same drops, and its IR maps are ``runs/ir_top_vdd.png`` and ``runs/ir_top_vss.png`` (run record 'IR hot spots').

Timing before and after the grid change, from sign-off's slack check of the two whole runs (ps, worst setup and hold of each mode and corner):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - func SS
     - +8.3
     - +44.5
     - +26.4
     - +41.6
   * - func TT
     - +130.8
     - +122.1
     - +16.3
     - +20.3
   * - func FF
     - +175.9
     - +167.8
     - +7.5
     - +7.1
   * - shift SS
     - +433.7
     - +453.2
     - +26.4
     - +41.6
   * - shift TT
     - +646.0
     - +665.6
     - +16.3
     - +20.3
   * - shift FF
     - +763.9
     - +783.3
     - +7.5
     - +7.1
   * - mbist SS, TT and FF
     - as func
     - as func
     - as func
     - as func

"Before" is the run on the build of commit 3d5d980 and "after" the run on the build of commit 547f73b.
The build also took the flow's ingress margin and the lock-up latches in place of dummy loads, so the setup gain at SS comes mostly from the ingress inputs, which no longer carry ten hold buffers each, and not from the grid.
The same run read 67.5 ps of clock skew and 29.4 ps of clock slew, and the lock-up latch that broke the clock slew limit before is gone.
It failed on slew instead: two data nets of the command queues' row registers read 331.5 and 322.0 ps at SS against 320 ps, after the first ECO's full route again.
A third ECO round (``flow/eco_slew.tcl``) repairs them on the routed database; its results are in the run record 'Release 1.0'.
