A trunk of default width
========================

The top's build of the layout inputs of commit b642c56 failed sign-off on drc alone: eight markers of the deck's rule against a width that is an even multiple of the layer's minimum, at four short jogs of the clock trunk (run record 'Gate copies without trees at the top').
This record gives the mend, the top laid out again from its tree stage with it, and that build's sign-off.

Cause and mend
--------------

- The trunk's rule, ``clock_trunk``, drew twice the default width on M5 to M7 (48 nm on M5, 64 nm on M6 and M7). The kit's deck forbids, on a piece of such a layer shorter than 481 nm, a width that is an even multiple of the layer's minimum (M5.W.3, M6.W.3, M7.W.3), so every short jog of the trunk failed.
- The same width caused the trunk's two other faults of earlier builds: next to a wire wider than the minimum each layer's spacing table asks 72 nm, which the ECO routes did not keep (the trunk round, ``6_7_trunk``, existed for it and took 4 hours in the build of commit b642c56), and where a 48 nm M5 wire ends on a VIA56 the via's enclosure stands 3 nm out of the wire's end, which is no rectangle (the last stage, ``6_8_ends``, existed for it).
- Mend, at the tree stage (``flow/clock_trunk_orchid_top.tcl``, commit ee27a1c): the rule keeps the default width and doubles the spacing (48 nm on M5, 64 nm on M6 and M7). None of the three faults can arise at the default width, so the trunk round and the last stage leave the flow: the top's final stage again takes the slew round's database. Their scripts stay in ``flow/`` (``eco_trunk.tcl``, ``eco_via_ends.tcl``, ``via_ends.tcl``), and the Makefile of commit 0f7eb10 runs them.
- The default width doubles the trunk's resistance. On the sign-off extraction of the build of commit b642c56 (SS), the trunk net from the pin's buffer to the root buffer (with its tap to the SRAM branch) has resistors adding to 3,695 ohm and 21.1 fF; with its resistance doubled in a copy of that SPEF, OpenSTA read the root buffer's input slew at 236.7 ps against 124.1 ps, and the root's output 46 ps later. So a repeater (``clk_trunk_repeater``, the same BUFx16f as at the pin and the root) stands halfway along the L from the pin to the root and splits the trunk into two legs of equal length, ``clk_trunk`` and ``clk_trunk_1``, both on the rule. It stands at (189.2, 43.7) um in the column, clear of the channels.

Tree stage and global route
---------------------------

``make build/orchid_top/6_2_grt.odb LEVEL=orchid_top THREADS=14`` at commit ee27a1c, on the top's placement of the build of commit b642c56 (placement inputs of commit 3ec173c, unchanged).

.. list-table::
   :header-rows: 1

   * - Same placement
     - Trunk of commit b642c56
     - Trunk of default width
   * - Tree stage: balance target
     - 420.8 ps
     - 415.5 ps
   * - Tree stage after repair: setup at SS, hold at FF
     - -105.8 ps, +15.0 ps
     - -98.2 ps, +15.0 ps
   * - Hold buffers at the tree stage
     - 990
     - 1,006
   * - Global route: overflow
     - 0
     - 0
   * - Global route after repair: setup at SS, hold at SS and FF
     - +22.0 ps, +20.7 ps, +15.0 ps
     - +20.0 ps, +18.2 ps, +15.0 ps
   * - Register latency at SS after global route (mean, range)
     - 383.7 ps, 364.9 to 427.8 ps
     - 402.5 ps, 384.6 to 449.0 ps

- The tree stage's channel step removed one dummy load and moved one cell; no cell was left in a channel.
- The registers' latency rose by 19 ps, the repeater and the narrower wire; the spread stayed 63 to 64 ps.
- Trunk slews on the global route's estimate (SS): 53.2 ps at the repeater's input, 72.8 ps at the root buffer's.

Route and ECO rounds
--------------------

``make final LEVEL=orchid_top THREADS=14`` at commit ee27a1c, on the global route above.

- Detailed route: 1 hour 34 minutes, eight iterations (14,672, 2,705, 2,329, 252, 34, 23, 23 and 0 markers), then extraction, 1 hour 54 minutes for the stage. On its extraction, setup +1.0 ps at SS and hold -5.3 ps at SS and -3.9 ps at FF.
- Trunk on that extraction (SS): the repeater's input slew 31.9 ps, the root buffer's 55.5 ps, against 124.1 ps at the root buffer of the single wide leg on the sign-off extraction of the build of commit b642c56; the root's output at 118.7 ps, against 114.6 ps.
- First ECO (``6_4_eco``): 84 hold buffers, 6 buffers in 3 nets and 26 cells resized (116 new or resized cells); its incremental route went from 20,144 markers through 14,623, 14,474, 141, 6, 3 and 3 to 0, without DRT-1231 (48 minutes for the stage); after it setup +17.4 ps at SS, hold +14.1 ps at FF.
- Threshold-voltage round (``6_5_eco``): after it, on the round's own timing, setup +22.0 ps at SS and hold +13.0 ps at FF.
- Slew round (``6_6_eco``): 132 pins within a tenth of the slew limit, 15 new or resized cells, 524 nets routed again (one with a wire cut inside its own pin); its route went from 16,954 markers through 15,989, 15,955, 43, 12, 6 and 6 to 0, without DRT-1231 (76 minutes for the stage, the last 45 of them beside the shard's build of commit cc3357d at twelve threads); after it no pin within a tenth of the limit, setup +17.3 ps at SS and hold +13.9 ps at FF.
- No trunk round and no via-end stage ran: the final stage took the slew round's database.
- Final stage: 627,905 fill cells; the flow's report gives setup +42.0 ps at SS and hold +13.9 ps at FF in func, shift setup +464.1 ps.

The top's final database of this build (``flow/image.py`` on the final stage's DEF, commit ee27a1c):

.. image:: routing_top_trunk.png

Floorplan check
---------------

``flow/check_floorplan.py`` on this build's global-route database and on the slew round's, the last before fill: 9 of 10 items at each. The channels hold only repeaters of crossing nets at both (west 295 cells, east 179 and 181), but the item on the repeated channel nets' slew fails at both:

.. code-block:: text

     E channel: 592 repeated nets, worst slew 354.5 ps at u_egress.tail_q\[13\]$_DFFE_PP_/SI
   fail: repeated channel nets within 320 ps of slew at SS
   checked: 9 passed, 1 failed

- The net is a scan link, ``u_alert_merge.merge_data_q[0]`` (QN, SDFHx2, in the merge fence at 229 um) to the SI pin of ``u_egress.tail_q[13]`` in the skid fence at the east edge (395 um), 166 um across the east channel; the flop also drives a repeater at 274 um on another branch. The check reads slew at SS on placement parasitics: 354.5 ps. The global route's own estimate reads 315.2 ps, so its repair left the net, and the extraction after the first ECO reads 286.9 ps, under the slew round's threshold of 288 ps, so no later stage touched it either. Sign-off's electrical check, on its own extraction, is below.
- In the build of commit b642c56 the global route's repair had put two repeaters on the same link, and the item passed there (worst 255.1 ps on the last database before fill).
- Cause: the tree stage orders the scan chains again after the tree and then repairs timing only, so the new links' slew waits for the global route's repair, on an estimate that this link passed by 5 ps. Both levels' tree stages leave such nets: a trial with ``repair_design`` after the scan ordering (``flow/cts.tcl``, one thread, a build folder of its own, each level on its own placement) repaired 34 nets at the top (72 buffers, 17 cells resized) and 10 in the shard (21 buffers, 7 resized). At the top's global route after it, the floorplan check passed 10 of 10 items (worst east channel slew 255.4 ps), with no overflow, setup +20.6 ps at SS and hold +19.1 ps at SS and +15.1 ps at FF after repair.
- Mend: commit cc3357d adds the repair to the tree stage of both levels. The shard's layout changes with it, and with the shard's views every stage of the top, so both levels are laid out again from there; that build has not finished, and none of its figures is given here.

Sign-off
--------

``signoff run signoff/orchid_top.toml -j 12 --record`` on this build's final database and GDS, with the shard's sign-off run of its unchanged GDS (commit d6ce569). The shard's next build was stopped for the length of the run.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 372 s
   PASS  slack        63 of 63 items passed, 376 s
   PASS  clocks       24 of 24 items passed, 481 s
   PASS  routing      6 of 6 items passed, 585 s
   PASS  lvs          7 of 7 items passed, 632 s
   PASS  ir           2 of 2 items passed, 640 s
   PASS  drc          3 of 3 items passed, 1399 s
           note: the deck ran on 214 of the die's 1066 windows; --seed draws others
           note: 162468 markers lie in 18 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   figures: ... power_mw=123.59 period_ns=1.176 setup_slack_ns=0.042723 hold_slack_ns=0.013866 ...
   SIGNOFF PASS orchid_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

- Setup +42.7 ps at SS, hold +13.9 ps at FF and +17.9 ps at TT; shift setup +464.1 ps at SS; clock slew at the registers 57.1 ps (limit 60 ps); IR drop of the top's grid 9.80 mV (1.56%); router markers 0; deck markers 0 in the rules that stock blocks keep, on the windows that sign-off draws.
- The width rule's eight markers of the build of commit b642c56 are gone, and the routing check finds no marker beside the trunk without the trunk round.

Project checks on the sign-off runs
-----------------------------------

On the top's sign-off run above and the shard's of commit d6ce569:

.. code-block:: text

   checks/clock_tree.py
   registers   count  earliest ps  latest ps
   top          6573        318.5      411.8
   u_shard2     2636        323.3      419.8
   SRAM clk      142        319.0      412.3
   skew pair: u_event_pipe.stage4_tick_q$_SDFFE_PN0P_/CLK to g_lane[0].u_cmd_queue.g_row[2].u_row_gate.cell_copy3/CLK; spread of all registers without pessimism removal 101.3 ps
   clock_skew_ps 117.1 insertion_delay_ps 419.8 (limits 100 and 595, SS, every register of both levels)

   checks/flat_timing.py
   flat_slack_ps setup 35.4 (func SS) hold 13.9 (func FF), extracted, propagated clocks

   checks/scan_shift.py orchid_top
   scan_chains_passing 20/20 (orchid_top, longest 1454 flops, limit 1500)

   checks/ir_levels.py
   ir_levels_mv VDD 14.50 (u_shard0) VSS 15.58 (u_shard3) at 1.25 x virus power, at most 18.90

   checks/virus.py
   virus_record ... power_mw 123.59 (top 12.36 + 4 x 27.81) energy_nj 304.34, estimates

- The skew through the hierarchy is 117.1 ps: within the 137.8 ps stated before the RTL repairs, 3.3 ps over the 113.8 ps of the build of commit b642c56, and 17.1 ps over the target of 100 ps, which stays missed. The late end is the event pipe's tick register, the early end the clock pin of a command-queue row gate copy, whose registers stand one gate delay behind it. The registers of both levels lie within 318.5 to 419.8 ps; the repeater and the narrower trunk delay every register alike, so they add insertion (419.8 ps against 417.5 ps) and no skew of their own.
- ``checks/targets.py`` passes: SLVT 23.0% in the shard, 8.8% at the top, 20.7% over the chip (125,748 cells); shard utilization 53.4%; both channels 7.97 um. ``checks/ir_map.py`` passes on both runs (SRAM power 3.018 and 5.023 mW at least). The scan chains of the top hold 1,444 to 1,454 flops in chains 0 to 3.
- The floorplan check fails its channel-slew item at global route and on the last database before fill (section above), so this build does not meet the channel target as the requirements and the floorplan state it, although sign-off's electrical check passes on the same net.
