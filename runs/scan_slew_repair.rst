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

Top build
---------

``make final LEVEL=orchid_top THREADS=12`` at commit 955bf38 on the shard's views above, every stage from synthesis in the same build folder (synthesis ran at two threads beside the shard's build; the floorplan stage began once the views were written).

- Synthesis: 16,900 cells.
- Tree stage: 352 clock gate copies; the shards' registers at 391.7 to 399.7 ps against a target of 399.7 ps, 222 delay buffers. The scan ordering made 70 lock-up latches (links 15,949 um in all before it, 22,080 um after it). The repair after it found 33 slew violations and mended all 33 nets (69 buffers, 14 cells resized, none left). Then 1,088 hold buffers; after repair setup -121.7 ps at SS, hold +15.0 ps at FF. The channel step afterwards removed one dummy load and moved two cells, and left no cell in a channel.
- Global route: no overflow after two extra iterations; its repair mended 9 slew violations (19 buffers) and inserted 27 hold buffers; after repair setup +4.6 ps at SS, hold +19.5 ps at SS and +15.1 ps at FF. Register latency at SS: 389.6 ps mean, 373.3 to 433.2 ps.
- Detailed route: 1 hour 42 minutes, eight iterations (15,245, 3,040, 2,270, 164, 49, 18, 18 and 0 markers). On its extraction, setup +0.0 ps at SS, hold +2.2 ps at SS and +1.2 ps at FF.
- Register latency at SS on the route's extraction: 350.5 ps mean, 329.2 to 391.2 ps.
- First ECO (``6_4_eco``): 38 cells resized (25 of them threshold-voltage swaps) and 52 hold buffers (84 new or resized cells), 2,551 nets routed again, four of them from the pin-cut search; its incremental route went from 18,675 markers through 14,661, 14,582, 178, 5, 1 and 1 to 0, without DRT-1231 (about an hour for the stage); after it setup +9.0 ps at SS, hold +14.5 ps at FF.
- Threshold-voltage round (``6_5_eco``): one cell changed flavour; after it, on the round's own timing, setup +17.9 ps at SS and hold +9.9 ps at FF.
- Slew round (``6_6_eco``): 79 pins within a tenth of the slew limit, 6 slew violations repaired with 11 buffers (11 new cells), 546 nets routed again, three of them from the pin-cut search; its route went from 17,028 markers through 15,824, 15,784, 148, 16, 4, 3 and 3 to 0, without DRT-1231 (75 minutes for the stage); after it no pin within a tenth of the limit, setup +13.3 ps at SS and hold +14.3 ps at FF.

Floorplan check
---------------

``flow/check_floorplan.py`` on this build's global-route database and on the slew round's, the last before fill, passes all ten items at both, with the same channel contents and slews:

.. code-block:: text

     W channel 156.5 x 7.97 um: 296 cells, 74 um2
     E channel 156.5 x 7.97 um: 174 cells, 43 um2
   pass: channels hold only repeaters of the nets that cross them
     W channel: 406 repeated nets, worst slew 124.0 ps at u_ingress.capture_event_q\[66\]$_DFF_P_/SI
     E channel: 594 repeated nets, worst slew 246.4 ps at g_lane\[1\].u_alert_buffer.g_row\[4\].u_row_gate.cell/SE
   pass: repeated channel nets within 320 ps of slew at SS
   checked: 10 passed, 0 failed

- The worst repeated net of the east channel is now a clock gate's scan enable at 246.4 ps, against the scan link at 354.5 ps in the build of the layout inputs of commit ee27a1c.
- The tree stage's repair after the scan ordering mended 33 nets at the top and 10 in the shard, and left no slew or load violation on the placement estimate at either level; the global route's repair then found 9 nets at the top on its own estimate.
- Final stage: 627,716 fill cells; the flow's report gives setup +39.1 ps at SS and hold +14.3 ps at FF in func and mbist, shift setup +479.6 ps at SS.
- The top's build took 4 hours 30 minutes from the floorplan stage to the GDS at twelve threads, 3 hours 57 minutes of it from detailed route to the slew round.

The top's final database of this build (``flow/image.py`` on the final stage's DEF):

.. image:: scan_slew_top.png

Top sign-off
------------

``signoff run signoff/orchid_top.toml -j 12 --record`` on this build's final database and GDS, with the shard's sign-off run above (folder build/signoff/orchid_top, 21 minutes); ``make signoff/orchid_top.sources.toml`` before it gave the committed feed points unchanged:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 358 s
   PASS  slack        63 of 63 items passed, 361 s
   PASS  clocks       24 of 24 items passed, 471 s
   PASS  routing      6 of 6 items passed, 495 s
   PASS  lvs          7 of 7 items passed, 583 s
   PASS  ir           2 of 2 items passed, 704 s
   PASS  drc          3 of 3 items passed, 1271 s
           note: the deck ran on 214 of the die's 1066 windows; --seed draws others
           note: 162671 markers lie in 18 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   figures: ... power_mw=123.58 period_ns=1.176 setup_slack_ns=0.038043 hold_slack_ns=0.014292 ...
   SIGNOFF PASS orchid_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

- Setup +38.0 ps at SS (``evt_data[115]`` to ``u_ingress.capture_event_q[115]``), hold +14.3 ps at FF, +18.9 ps at TT and +15.9 ps at SS; shift setup +479.6 ps at SS.
- Clock slew at the registers 53.7 ps (limit 60 ps); worst data slew 286.0 ps at SS; IR drop of the top's grid 9.80 mV (1.55%) on VDD at ``u_shard0`` and 9.43 mV on VSS; 0 router markers, 0 deck markers in the rules that stock blocks keep, on the windows that sign-off draws.

Project checks on the sign-off runs
-----------------------------------

.. code-block:: text

   checks/clock_tree.py
   registers   count  earliest ps  latest ps
   top          6573        306.4      411.1
   u_shard0     2636        308.8      405.6
   u_shard1     2636        308.2      404.9
   u_shard2     2636        310.3      407.4
   u_shard3     2636        310.0      407.1
   SRAM clk      152        308.8      395.0
   skew pair: u_event_pipe.stage4_tick_q$_SDFFE_PN0P_/CLK to g_lane[0].u_cmd_queue.u_output_gate.cell_copy3/CLK; spread of all registers without pessimism removal 104.7 ps
   clock_skew_ps 115.5 insertion_delay_ps 411.1 (limits 100 and 595, SS, every register of both levels)

   checks/flat_timing.py
   flat_slack_ps setup 34.5 (func SS) hold 14.2 (func FF), extracted, propagated clocks

   checks/scan_shift.py orchid_top
   scan_chains_passing 20/20 (orchid_top, longest 1464 flops, limit 1500)

   checks/ir_levels.py
   ir_levels_mv VDD 14.50 (u_shard0) VSS 13.87 (u_shard3) at 1.25 x virus power, at most 18.90

   checks/virus.py
   virus_record ... power_mw 123.58 (top 12.36 + 4 x 27.80) energy_nj 304.31, estimates

- The skew through the hierarchy is 115.5 ps: 1.6 ps under the 117.1 ps of the build of the layout inputs of commit ee27a1c, and 15.5 ps over the target of 100 ps, which stays missed (``checks/clock_tree.py`` exits 1 on it). The late end is the event pipe's tick register, the early end the clock pin of a command-queue output gate copy, whose registers stand one gate delay behind it. Insertion is 411.1 ps, within 595 ps.
- Flat timing in every mode: func and mbist setup +34.5 ps at SS, hold +14.2 ps at FF; shift setup +700.8 ps at SS.
- ``checks/targets.py`` passes: SLVT 23.0% in the shard, 9.1% at the top, 20.7% over the chip (125,835 cells); shard utilization 53.4%; both channels 7.97 um. ``checks/ir_map.py`` passes on both runs (SRAM power 3.018 and 5.023 mW at least). The top's chains 0 to 3 hold 1,426 to 1,464 flops, and the top has 126 lock-up latches in all, the shards' included.
- ``checks/ir_top.py``, the older stand-in that ``make signoff`` also runs, passes: worst drop 0.77% (VDD 4.82 mV, VSS 4.55 mV) against 1.9%, on the final database with the power of the top's sign-off run.
