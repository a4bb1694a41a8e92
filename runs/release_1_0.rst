Release 1.0
===========

Release 1.0 is commit 9b47fbb.
A clean checkout of it ran ``make signoff THREADS=8``, with its ``build`` linked to the folder that holds the builds of both levels.
Every stage is stamped by the content of its inputs, and none of them differed, so make ran only the GDS streaming and the layout pictures again, and then sign-off at both levels and the project's checks.
The shard's databases come from the flow as it stands since commit 04eb71b, and the top's from the flow as it stands since commit d899227.

What changed since the build before
-----------------------------------

- The top's grid: M7 in VDD and VSS pairs on the middle line of each column of shards, and M8 at twice its density (run record 'Top grid at the shard middles').
- A lock-up latch takes the place of the tree builder's dummy load on its clock net, which removed the clock slew miss of the build before (60.26 ps against 60 ps). 30 of the 65 latches replaced a dummy load.
- The flow repairs the ingress inputs against a budget 25 ps longer than sign-off's, for flat timing. Those paths had carried ten hold buffers each, with 56 ps of hold unused at FF.
- A third ECO round on the routed top (``flow/eco_slew.tcl``) repairs the nets within a tenth of the slew limit. The first whole run of this build (clean checkout of commit d750f52) failed only on two data nets of the command queues' row registers, at 331.5 and 322.0 ps against 320 ps at SS, which the first ECO's full route again had left. The round resized or added six cells, routed 280 nets again without DRT-1231, and left no pin within 288 ps in the flow's timing.

Sign-off
--------

The shard's run took about 10 minutes and the top's about 18. The shard's verdict line, and the top's verdicts:

::

    SIGNOFF PASS orchid_shard: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 16 s
    PASS  coverage     3 of 3 items passed, 23 s
    PASS  size         2 of 2 items passed, 35 s
    PASS  structure    7 of 7 items passed, 46 s
    N/A   antenna      the kit has no antenna rules
    PASS  equiv        6 of 6 items passed, 126 s
    PASS  mutants      2 of 2 items passed, 154 s
    PASS  placement    4 of 4 items passed, 190 s
    PASS  gatesim      24 of 24 items passed, 195 s
    PASS  grid         7 of 7 items passed, 196 s
    PASS  crossings    12 of 12 items passed, 205 s
    PASS  macros       11 of 11 items passed, 214 s
    PASS  parasitics   3 of 3 items passed, 334 s
    PASS  electrical   19 of 19 items passed, 340 s
    PASS  slack        63 of 63 items passed, 342 s
    PASS  corners      14 of 14 items passed, 343 s
    PASS  power        4 of 4 items passed, 344 s
    PASS  constrained  26 of 26 items passed, 426 s
    PASS  exceptions   3 of 3 items passed, 426 s
    PASS  clocks       24 of 24 items passed, 426 s
    PASS  sdc          33 of 33 items passed, 428 s
    PASS  routing      6 of 6 items passed, 462 s
    PASS  rtl          6 of 6 items passed, 469 s
    PASS  lvs          7 of 7 items passed, 559 s
    PASS  ir           2 of 2 items passed, 612 s
    PASS  drc          3 of 3 items passed, 1048 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS orchid_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Project checks
--------------

The project's checks ran after sign-off in the same ``make signoff``, each on the databases and runs above.
``make signoff`` then ended with an error, from the clock check through the hierarchy alone.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``checks/scan_shift.py`` at both levels
     - pass: 4 of 4 shard chains (657 to 659 flops) and 20 of 20 top chains (longest 1,460 flops, 65 lock-up latches)
   * - ``checks/flat_timing.py``
     - pass: setup +21.7 ps at SS and hold +12.4 ps at FF in func and mbist, shift +668.4 and +12.4 ps; the worst setup is the ingress input ``evt_data[98]``
   * - ``checks/clock_tree.py``
     - fail: skew 205.1 ps against 100 ps, on a top register to the clock pin of the event pipe's advance clock gate; insertion 486.8 ps within 595 ps; the registers spread from 342.8 ps (top) to 486.8 ps (``u_shard2``)
   * - ``checks/targets.py``
     - pass: SLVT 25.8% in the shard, 7.5% at the top and 22.7% over the chip; shard utilization 53.8%; channels 7.97 um
   * - ``checks/ir_map.py`` at both levels
     - pass: every SRAM at or above its floor (3.018 to 3.022 mW and 5.023 to 5.025 mW); hot spots in the run record 'IR hot spots'
   * - ``checks/ir_top.py``
     - pass: 4.85 mV on VDD and 6.48 mV on VSS (1.03%), with each copy's current spread along its pins
   * - ``checks/ir_levels.py``
     - pass: 14.78 mV on VDD (``u_shard0``) and 14.93 mV on VSS (``u_shard3``) at 1.25 times the virus power, against 18.9 mV
   * - ``checks/virus.py``
     - pass: 1,500 events on four shards at 25.00% each, 1,000 cycles for 1,000 events, every pin annotated, 123.24 mW (run record 'Power-virus run')

CI (``.ci/run`` in a clean clone with an empty home and four threads) passed on this commit in 11.5 minutes, 15 steps, with the bench, coverage and mutants of sign-off's function checks at both levels.

Not checked
-----------

- DRC covers the windows that sign-off draws: 39 of the shard's 192 and 214 of the top's 1,066.
- LVS traces the metal and vias to the cells' pins, since the kit has no LVS deck, and the SRAMs are black boxes.
- Every power and IR figure rests on the fakeram's typical-only Liberty view and the given SRAM power figures.
- The release run reused the builds. A build of both levels from an empty folder at this commit has not been run; the stamps say that it would run the same scripts on the same inputs at the same thread count.
