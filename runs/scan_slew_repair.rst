Slew repair after the scan ordering
===================================

The tree stage orders the scan chains after the tree and, up to commit cc3357d, then repaired only timing, so the links that the ordering makes or lengthens kept their slew until the global route's repair, which reads them on its own estimate.
In the top's build of the layout inputs of commit ee27a1c one such link, from ``u_alert_merge.merge_data_q[0]`` to ``u_egress.tail_q[13]``, 166 um across the east channel, read 354.5 ps at SS on placement parasitics, and the floorplan check failed its channel slew item (run record 'A trunk of default width').
Commit cc3357d runs ``repair_design`` on the placement estimate right after the scan ordering in the tree stage of both levels (``flow/cts.tcl``), ahead of the setup and hold repairs, so every net that the ordering makes or lengthens is held to the slew and load limits there.
This record gives the build of both levels on that flow, from an empty build folder, and its sign-off.

Shard build
-----------

``make final LEVEL=orchid_shard THREADS=12`` at commit 955bf38 (layout inputs of commit cc3357d), every stage from synthesis, in a build folder that started empty: 50 minutes.

- Synthesis: 23,826 cells; placement as before (utilization 53.4%).
- Tree stage: the scan ordering made 14 lock-up latches (chains of 649 to 671 flops, links 5,671 um before the ordering and 6,410 um after it). The repair after it found 10 slew violations and mended all 10 nets (21 buffers, 7 cells resized, none left). Then 575 hold buffers; after repair setup +21.3 ps at SS, hold +14.9 ps at FF.
- Global route: no overflow, 169 hold buffers; after repair setup +14.4 ps at SS, hold +15.1 ps at FF.
- Detailed route: no markers, 22 minutes; on its extraction setup +6.3 ps at SS, hold +12.8 ps at FF.
- ECO: 7 buffers in 4 nets, 4 cells resized, 11 hold buffers; 1,077 nets routed again, none from the pin-cut search; markers 3,485, 2,025, 1,999, 9, 2, 2 and 0 over the router's passes; after it setup +22.4 ps at SS, hold +14.2 ps at FF.
- Final stage (``6_final_timing.txt``): func setup +22.4 ps at SS, hold +14.2 ps at FF; shift setup +3,143.4 ps; mbist setup +35.7 ps.
- ``flow/check_floorplan.py`` on the global-route database and on the ECO's: 6 of 6 items at each (the shard has no channels).
- The shard's views (``make shard-views``, one session a corner) give the registers a mean late arrival of 215.4 ps behind the clock pin at SS.

.. image:: scan_slew_shard.png

Shard sign-off
--------------

``signoff run signoff/orchid_shard.toml -j 3 --record`` on the final database and GDS (folder build/signoff/orchid_shard, 21 minutes beside the top's build):

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 713 s
   PASS  slack        54 of 54 items passed, 713 s
   PASS  ir           2 of 2 items passed, 823 s
   PASS  clocks       15 of 15 items passed, 1055 s
   PASS  drc          3 of 3 items passed, 1221 s
           note: the deck ran on 39 of the die's 192 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1256 s
   figures: ... power_mw=27.804 period_ns=1.176 setup_slack_ns=0.022633 hold_slack_ns=0.014222 ...
   SIGNOFF PASS orchid_shard: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

- Setup +22.6 ps at SS (``bist_run`` to ``u_mbist.address_q[4]``), hold +14.2 ps at FF; shift setup +3,143.6 ps at SS.
- Clock: mean latency 236.3 ps at SS, skew 46.1 ps, slew at the registers 50.3 ps (limit 60 ps); port register skew 24.1 ps (limit 58.8 ps).
- Worst data slew 310.4 ps at SS (``u_order.fetch_tag_q[8]/D``), limit 320 ps.
- IR drop 1.80 mV (0.29%) on VDD and 1.66 mV on VSS, at 27.80 mW under the virus workload; 0 router markers, 0 deck markers in the rules that stock blocks keep.
- ``checks/scan_shift.py orchid_shard``: 4 of 4 chains shift (longest 671 flops, 14 lock-up latches). ``checks/ir_map.py build/signoff/orchid_shard``: SRAM power floors met (3.018 mW and 5.023 mW at least).
