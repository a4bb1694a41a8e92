First routed shard
==================

The shard was taken through the new stage 6 (clock tree, global and detailed routing, ECO, fill and GDS) for the first time, and sign-off was run on that database with ``--only timing,layout,structure,crossings``.
The stages landed in commit 5c38d17, and the run was made on a copy of the routed database taken just before it, while the floorplan still had the macro spacing of commit 381a589.
Commit 9a299de then moved the fakeram pins onto M4 tracks and set the stacked macros two pitches apart, so the next routed shard comes from a changed floorplan.
The picture is doc/images/orchid_shard_route_first.png.

What sign-off read
------------------

Timing, the grid, power and drop pass on this database.
Every other check that ran passed its own items and failed only because the pending list still named it.

::

    OPEN  routing      5 of 17 items passed
          fail rules/Min_Area/M2: 15493 ...
          fail rules/Corner_Spacing/M3: 2323 ...
          note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
    OPEN  electrical   16 of 19 items passed
          fail slew/func/SS: 16 pins over; worst u_order.pending_slot_q[9]$_DFF_P_/D 0.4736 ns (at most 0.32)
    figures: power_mw=27.417 setup_slack_ns=0.00172 hold_slack_ns=0.014453

==================================== ================ ======================
Figure                               Limit            First routed shard
==================================== ================ ======================
Setup slack, SS, func and mbist      0                +1.7 ps
Hold slack, FF                       0                +14.5 ps
Shift setup, SS                      0                +3,162 ps
Clock insertion, SS                  240 ps (budget)  288.5 ps
Clock skew                           30 ps (budget)   34.7 ps
Port registers from the mean         30 ps            18.2 ps
Power at virus load, SS              none             27.4 mW (22.1 mW in macros)
Static IR drop                       0.5% (3.2 mV)    0.25% (1.57 mV)
Router markers                       0                20,810
Slew over the limit                  0                16 pins
Utilization                          52%              53.3%
==================================== ================ ======================

Diagnosis
---------

- Most router markers are Min_Area faults on M2, which the router normally mends with patches. The flow wrote the final database after ``extract_parasitics``, which drops those patches, so the markers are the flow's and not the route's. The database and the DEF must be written before extraction.
- The corner spacing faults on M3 and the few on M4 sit in the state datapath and next to the fakeram pins, where the macros' M4 pins were off the track grid. Commit 9a299de puts them on tracks.
- Sixteen nets in the order logic are over the slew limit and need a repair_design pass after routing, in the ECO stage.
- Insertion delay is 48 ps over the shard's budget and skew 5 ps over. The hierarchy budget is 595 ps, so the top's share shrinks to about 260 ps unless the shard's tree gets faster.

Not checked
-----------

- DRC, LVS, gate-level simulation and equivalence were not run on this database.
- The top was not routed, so nothing across the hierarchy was measured.
