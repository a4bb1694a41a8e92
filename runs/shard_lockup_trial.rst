Shard lock-up latches and the ECO's pin-cut nets (trial)
========================================================

Two shard-level changes were built and signed off on branch ``shard-lockup`` (commit 2de15f3), in a build folder of their own at four threads.
They are not in the main flow yet, because either one changes the shard's views and so rebuilds the top.

- The shard orders its scan chains after its clock tree with ``flow/scan_order.tcl``, as the top does, and lists the ``scan_lockup_*`` latches under ``[[allow]]`` in its sign-off configuration.
- The ECO (``flow/eco.tcl``) also routes again every net whose kept wire is cut on a routing-tile edge inside a pin of its own net (``flow/split_pin_nets.tcl``, run record 'DRT-1231 in incremental routes').

The trial took the floorplan, grid, scan and placement stages of the main build of commit 04eb71b, whose stamps differed only in the hash of ``flow/orchid_shard.tcl``, a file that no stage before the clock tree reads for these settings.
From the clock tree on, everything ran again (``make final LEVEL=orchid_shard THREADS=4``, then ``signoff run signoff/orchid_shard.toml``).

Results
-------

Setup is at SS and hold at FF, in func, after each stage's repair.

.. list-table::
   :header-rows: 1

   * - Stage
     - Hold buffers, trial
     - Hold buffers, main
     - Setup, trial
     - Setup, main
     - Hold, trial
     - Hold, main
   * - clock tree
     - 619
     - 1,149
     - +20.6 ps
     - +20.3 ps
     - +15.0 ps
     - +15.0 ps
   * - global route
     - 21
     - 42
     - +21.1 ps
     - +19.6 ps
     - +15.0 ps
     - +15.0 ps
   * - routed, extracted
     - --
     - --
     - +30.0 ps
     - +11.2 ps
     - +10.7 ps
     - +9.2 ps
   * - ECO and sign-off
     - 18
     - 59
     - +30.9 ps
     - +29.1 ps
     - +14.5 ps
     - +13.1 ps

- The scan order put 15 lock-up latches on the shard's four chains (3, 2, 6 and 4), 13 of them in place of the tree builder's dummy loads. The scan shift check passes on all four chains (``python3 checks/scan_shift.py orchid_shard``, longest chain 661 flops).
- The ECO changed 22 cells and routed 945 nets again, three of them added by the pin-cut search. Its incremental detailed route went from 1,195 markers to none without DRT-1231, so the full route again was not needed.
- Sign-off ended ``SIGNOFF PASS orchid_shard: 28 passed``, with 2.48 mV of IR drop, 57.8 ps of clock skew and a cell area of 3,420 um2 against 3,462.

Not checked
-----------

- The trial ran at four threads against eight in the main build, and only once, so the routed and ECO figures hold run-to-run noise as well as the effect of the changes.
- Sign-off's lock check had no lock to compare in the trial's folder. The limits file was not changed.
- The top has not been built on this shard or with this ECO step. Its own ECO of commit 547f73b still stopped with DRT-1231 and was routed again from scratch.
