Gate copies without trees at the top
====================================

The build of the mended RTL (layout inputs of commit 9f0db3c, run record 'RTL repairs after layout') left two listed misses worse than before the repairs: the clock skew through the hierarchy read 147.6 ps, against 137.8 ps in the build of commit f194b60, and the channel item of the floorplan check failed on two clock-tree cells from global route on.
This record gives their causes, the trial that chose the mend, and the top laid out again from its tree stage with it.

Causes, on the build of commit 9f0db3c
--------------------------------------

The skew pair of ``checks/clock_tree.py`` runs from ``u_event_pipe.stage4_tick_q`` (source latency 394.0 ps) to the gating check of ``g_lane[1].u_cmd_queue.u_output_gate.cell_copy7`` (target latency 232.2 ps, early), less 14.2 ps of pessimism removal.
The probe ``runs/trials/gating_skew.tcl`` times the top's final database alone on the flow's extraction and lists the gating checks with the most skew; it read 147.6 ps on the same pair, the figure of the flat check.
Reading every clock gate of that database at SS (late arrivals, top alone):

- The tree builder put two levels of BUFx12 under each of the 388 gates and copies, however few their registers (14 to 17 a copy). A copy's registers stood 80 to 90 ps behind its clock pin for 309 of them, 90 to 100 ps for 75, and up to 113.6 ps for ``cell_copy7`` above, whose leaf got no delay buffer from the balance step because its registers were already at the target. The registers that launch a gate's enable stand at the registers' arrival, so every gating check saw that depth as skew: the worst ten read 133.8 to 147.6 ps.
- The latest top registers, ``u_event_pipe.stage4_*`` and ``stage5_*`` at 421 to 423 ps, hang below ``u_event_pipe.u_advance_gate.cell_copy15``, an ICGx1 whose output crossed to its first tree buffer with a slew of 79 ps (56.8 ps in the gate), and then two tree buffers (43.6 and 30.2 ps). The tick register of the pair hangs on a leaf of the register tree at the far end of a level-3 net with 15 loads (75.7 ps in that leaf buffer with its input wire).

Channels: the dummy load ``clkload3`` stood in the west channel beside ``clkbuf_3_0_0_clk_regs``, the level-3 buffer that it loads, which repeats a net from the column to the capture fence and so may stand there. The tree buffer ``clkbuf_0_u_alert_merge.merge_clk_copy3`` stood at the column end of the east channel, at the middle of its registers in the merge fence. The placement stage had cleared the channels; nothing cleared them after the tree.

Mend
----

- The top's gate copies drive their registers themselves, as the shard's do: flow/cts.tcl takes the tree builder's buffers and dummy loads from under every gate with at most 16 registers and gives it the ICGx3 flavour, a group is split while its registers' box is wider plus higher than 50 um, and the balance step then delays each gate's clock pin to its registers' target (flow/orchid_top.tcl, flow/clock_trunk_orchid_top.tcl). A copy's registers then stand one gate delay behind its clock pin. This is the cause for every copy, not only for the pair, and it also takes the late registers below the advance gate's slow copy.
- After the tree stage's own script, flow/tree_channels_orchid_top.py reads each cell in a channel as the floorplan check does: a dummy load there goes, and every other cell that repeats no crossing net, whatever placed it, moves just inside the column and is legalized; a cell left in a channel stops the stage.

The tree stage's comment on the copies had said that the top kept the builder's levels because, in a trial on the placement of build d899227, delay chains in front of bare copies ran faster at FF and cost 68 ps of setup on the ingress inputs. The trial below measured that cost again on the present placement.

Trial on the placement of the build of commit 9f0db3c
------------------------------------------------------

The tree stage ran on a copy of the top's placement in a work tree of its own (four threads), the new channel step after it, and the global-route stage (eight threads); the probe read both tree-stage databases on estimated parasitics.

.. list-table::
   :header-rows: 1

   * - Tree stage, same placement
     - Flow of commit 9f0db3c
     - With bare gate copies
   * - Gate copies
     - 326
     - 351
   * - Gates driving their registers
     - none
     - 410 (1,492 tree buffers and 64 dummy loads taken off)
   * - Delay buffers of the balance step
     - 87
     - 266
   * - Worst gating-check skew (probe)
     - 136.2 ps
     - 105.4 ps
   * - Top registers, late arrival (probe)
     - 391.8 to 459.6 ps
     - 406.1 to 444.7 ps
   * - Hold buffers at the tree
     - 1,222
     - 990
   * - Setup at SS after the tree's repairs
     - -53.2 ps
     - -105.8 ps
   * - Global route after repair: setup at SS, hold at FF
     - +20.1 ps, +21.5 ps
     - +22.0 ps, +20.7 ps
   * - Floorplan check on the global-route database
     - 8 of 10 items
     - 10 of 10 items

- The probe read 136.2 ps on the old flow's tree stage where the routed build read 147.6 ps, so the estimate stood about 11 ps below the routed figure on this pair.
- The setup misses after the tree's repairs are, in both, the ingress capture inputs, led by ``evt_data[56]`` to ``evt_data[59]``, whose paths carry six hold buffers each; with bare copies the register nearest the mean arrival, from which the port budgets count, is a gated register 13 ps later, and 17 endpoints miss instead of 5. Global-route repair closed both.
- The channel step on the trial removed one dummy load (``clkload4``, west channel) and moved one cell, the merge gate's copy ``u_alert_merge.u_merge_gate.cell_copy3``, from the channel's edge 3.06 um into the column.

Top build of the layout inputs of commit 3ec173c
------------------------------------------------

``make final LEVEL=orchid_top THREADS=12`` in the build folder of the mended RTL. The changed top configuration reran the stages from the floorplan; the placement came out byte for byte that of the build of commit 9f0db3c (``cmp`` of the two ``5_place.odb``), and the tree and global-route stages gave the trial's figures exactly.
The shard's layout is that of the layout inputs of commit 9f0db3c, which no later commit changes; its sign-off ran again at commit 3ec173c (``signoff run signoff/orchid_shard.toml -j 3 --record``) and ended in SIGNOFF PASS with the same figures (setup +30.8 ps at SS, hold +14.7 ps at FF, 28 checks passed).

- Tree stage: 351 copies, 410 gates driving their registers, 266 delay buffers, 990 hold buffers; registers and SRAMs 407.7 to 444.7 ps at SS (estimated); after repair setup -105.8 ps at SS, hold +15.0 ps at FF. The channel step removed the dummy load ``clkload4`` (west channel, on ``clknet_3_0_0_clk_regs``) and moved ``u_alert_merge.u_merge_gate.cell_copy3`` 3.06 um into the column.
- Global route: no overflow; setup -73.5 ps before repair and +22.0 ps after it, hold +15.0 ps at FF, 51 hold buffers.
- Floorplan check (``flow/check_floorplan.py``) on the global-route database: 10 of 10 items, both channels holding only crossing-net repeaters (west 23 clock and 272 repair buffers, east 19 and 162).
- Detailed route: 2 hours 10 minutes at twelve threads, 49 iterations; it ended with three markers, ``Rect Only`` on M5 of the trunk net ``clk_trunk`` near (186.14, 147.06) um, which its stubborn-tile passes did not clear. On its extraction, setup -6.7 ps at SS and hold +5.3 ps at FF.
- First ECO (``6_4_eco``): 96 hold buffers and 43 cells resized; its incremental route went from 20,308 markers through 14,577, 14,504, 136, 5 and 2 to 0, without DRT-1231 (the stage took 86 minutes), the trunk's markers included; after it setup +18.3 ps at SS, hold +14.2 ps at FF. The floorplan check on its database passes 10 of 10 items, with the same channel contents as at global route.
- The probe on the first ECO's database and extraction (top alone): worst gating check 104.7 ps, at ``u_ingress.g_row[4].u_row_gate.cell_copy6``; the top's registers 367.4 to 415.8 ps late. Before it, on the route stage's extraction, 104.3 ps on the same gate.
- A flat session of ``checks/flat_timing.tcl`` at SS in func, with the top's netlist written from the first ECO's database by ``checks/export.tcl``, that database's own extraction, and the shard's sign-off netlist and SS extraction, read a skew of 113.2 ps through the hierarchy (148.20 ps of setup skew less the 35 ps of uncertainty, 15.58 ps of pessimism removed) on the pair ``u_ingress.write_pointer_q[0]`` (408.9 ps) to the clock pin of ``u_ingress.g_row[4].u_row_gate.cell_copy6`` (280.1 ps, early); the registers of the top at 321.2 to 415.8 ps and of the shards at 320.6 to 420.9 ps; setup +35.4 ps and hold +21.8 ps at SS in that session. This is not the project's check, which runs on both sign-off runs.

- Slew round (``6_6_eco``, on the threshold-voltage round ``6_5_eco``, which changed no cell and left setup at +17.9 ps): 111 pins within 10% of the slew limit, 7 slew violations repaired with 13 buffers and one resize, 466 nets routed again. A first start was stopped after three route passes; run again from the same database, its incremental route went from 16,501 markers through 15,666, 15,660, 98, 17, 10 and 10 to 0 at the seventh pass, in 82 minutes of routing, without DRT-1231; after it setup +19.3 ps at SS and hold +14.1 ps at FF.
- Trunk round (``6_7_trunk``): 21 nets came within 72 nm of ``clk_trunk`` after the slew round, so the trunk lost its wire and was routed again with them. Its route went from 14,522 markers through 14,519, 14,495, 79, 26, 26 and 9 to 6 at the eleventh iteration, and stayed at 6 to its last (the 60th), in 4 hours of routing. The six were two Rect Only places of three markers each, both on M5 of the trunk at a wire end on a VIA56, at (187.50, 149.57) and (191.96, 75.68) um (``6_7_trunk_drc.rpt``); the cause is that of the next section. After it, setup +18.6 ps at SS and hold +13.8 ps at FF; its own search still found 17 nets within 72 nm of the trunk, edge to edge with corners counted as boxes, which is coarser than the spacing table.

Wire ends of the trunk under a via
----------------------------------

Sign-off's routing check (``signoff run --only routing`` with an output folder of its own) read a final database that ``flow/finish.tcl`` made from the slew round's database in a scratch folder:

.. code-block:: text

   FAIL  routing      5 of 7 items passed, 376 s
           fail rules/Metal_Spacing/M5: 7 in .../routing/violations.txt: _12163_ and clk_trunk at 186.210 147.158 um, clk_trunk and g_lane[0].u_cmd_queue.push_command[26] at 191.826 117.216 um, clk_trunk and g_lane[0].u_cmd_queue.push_command[26] at 191.826 117.222 um and 4 more
           fail rules/Rect_Only/M5: 3 in .../routing/violations.txt: clk_trunk at 186.150 147.076 um, clk_trunk at 186.156 147.075 um, clk_trunk at 186.162 147.076 um

- The spacing markers are those that the trunk round exists for.
- The three Rect Only markers are the route stage's own, at the same place: the trunk's wire there is the same in the route stage's and the slew round's databases (read shape by shape), so they stood through the three ECO rounds, whose routes each ended reporting no marker.
- Cause: M5 is a rect-only layer. The trunk's rule makes its M5 wire 48 nm wide, so a wire ends 24 nm past its last point, but VIA56 encloses its cut on M5 by 27 nm along M5 over a width of 24 nm. Where the trunk's M5 wire ends on a VIA56 (here at (186.156, 147.088) um, a 140 nm jog from M6 down to M4), the enclosure stands 3 nm out of the wire's end over the middle of its width, and the union is no rectangle. VIA45's enclosure (23 nm) stays inside the wire's end; the tree's own rule keeps the default width, whose ends the enclosures only lengthen. The route stage ran 60 iterations on these three markers without clearing them, and the trunk round, which routes the trunk again, stands at six.
- Mend: a last stage on the top's routed database, ``6_8_ends`` (``flow/eco_via_ends.tcl`` with ``flow/via_ends.tcl``), gives each wire end of a net with a non-default rule, where a via's enclosure stands out of the end and within the wire's width, the strip of the wire's full width out to the enclosure's end, so that the union is a rectangle. On a copy of the slew round's database it found one end of all the nets with a rule, exactly the markers' place (M5, 186.132 to 186.180 by 147.061 to 147.064 um), and sign-off's routing check on the final database made from it no longer lists Rect Only:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 370 s
           fail rules/Metal_Spacing/M5: 7 in .../routing/violations.txt: _12163_ and clk_trunk at 186.210 147.156 um, clk_trunk and g_lane[0].u_cmd_queue.push_command[26] at 191.826 117.216 um, ...

  The spacing markers stay on that database, since it did not have the trunk round.

Last stage, final stage and sign-off
------------------------------------

``make final LEVEL=orchid_top THREADS=12`` at commit b642c56 on the trunk round's database.

- ``6_8_ends``: three wire ends of ``clk_trunk`` patched, all on M5 at a VIA56: the two places of the trunk round's markers and a third at (189.036, 130.74) um that the router had not reported.
- Floorplan check on the ``6_8_ends`` database, the last before fill: 10 of 10 items; the west channel holds 295 cells (23 clock and 272 repair buffers of crossing nets), the east 183 (19 and 164); worst repeated slew 255.1 ps.
- Final stage: 627,852 fill cells; the flow's report gives setup +43.6 ps at SS and hold +13.8 ps at FF in func, shift setup +471.0 ps.
- Sign-off, ``signoff run signoff/orchid_top.toml -j 13 --record``: 27 checks passed, two failed.

.. code-block:: text

   PASS  slack        63 of 63 items passed, 325 s
   PASS  clocks       24 of 24 items passed, 419 s
   PASS  routing      6 of 6 items passed, 508 s
   PASS  ir           2 of 2 items passed, 558 s
   FAIL  drc          3 of 5 items passed, 1233 s
           fail rule/M5.W.3: 4 of 'M5 horizontal width may not be an even integer multiple of its minimum width' at (187.50, 149.56) in orchid_top, (187.50, 149.65) in orchid_top, (189.04, 130.74) in orchid_top and 1 more; stock blocks have none
           fail rule/M6.W.3: 4 of 'M6 vertical width may not be an even integer multiple of its minimum width' at (191.54, 75.66) in orchid_top, (192.00, 75.66) in orchid_top, (188.98, 130.77) in orchid_top and 1 more; stock blocks have none
   FAIL  levels       0 of 1 items passed, 0 s
           fail orchid_shard: no run of its own has judged this GDS; see 'signoff help levels'
   figures: ... power_mw=12.335 period_ns=1.176 setup_slack_ns=0.044659 hold_slack_ns=0.013756 ...
   SIGNOFF FAIL orchid_top (not signed off): 27 passed; failed: drc, levels

- Routing passes: no Rect Only marker is left, and no spacing marker beside the trunk.
- drc, cause: the kit's deck forbids, on a piece of M5 shorter than 481 nm, a width that is an even multiple of M5's 24 nm (48, 96 and so on), and likewise on M6 with 32 nm. The trunk's rule draws 48 nm on M5 and 64 nm on M6 and M7, so every short jog of the trunk breaks the rule. The M5 markers are the two jogs that the last stage made into rectangles (95 and 98 nm long); before it, the enclosure's tab split their end edges, and the same pieces showed as Rect Only instead. The M6 markers are two short M6 pieces of the trunk (460 and 92 nm) that no stage touched. The last stage thus turns one marker into another on those pieces; the cause of both is the width of the trunk's rule, which the tree stage sets. The deck ran on the windows that sign-off draws, so pieces elsewhere are not known.
- levels, cause: the top's ``make final`` streamed the shard's GDS again, since the rule for a GDS went by dates and the checkout had given ``flow/gds.py`` a new one, and KLayout wrote the time into the file, so its bytes differed from those that the shard's sign-off judged. Commit d6ce569 streams without timestamps (two streams of the shard's GDS gave identical bytes) and stamps each GDS by the content of its inputs.
- Not mended in this build: the trunk's width. A rule width that is an odd multiple of each layer's minimum width, or the default width with the rule's spacing, is set at the tree stage and lays the top out again from there.

The top's final database of this build (``flow/image.py`` on the final stage's DEF, commit b642c56):

.. image:: routing_top_gate_trees.png

Project checks on the sign-off runs
-----------------------------------

On the top's sign-off run above and the shard's sign-off run of commit 3ec173c:

.. code-block:: text

   checks/clock_tree.py
   registers   count  earliest ps  latest ps
   top          6573        318.0      412.1
   u_shard0     2636        317.6      412.2
   u_shard2     2636        322.2      417.5
   skew pair: u_ingress.write_pointer_q[0]$_SDFFE_PN0P_/CLK to u_ingress.g_row[4].u_row_gate.cell_copy6/CLK; spread of all registers without pessimism removal 99.9 ps
   clock_skew_ps 113.8 insertion_delay_ps 417.5 (limits 100 and 595, SS, every register of both levels)

   checks/flat_timing.py
   flat_slack_ps setup 35.4 (func SS) hold 13.8 (func FF), extracted, propagated clocks

   checks/scan_shift.py orchid_top
   scan_chains_passing 20/20 (orchid_top, longest 1456 flops, limit 1500)

- The skew through the hierarchy is 113.8 ps, on the pair that the flat session of the first ECO's database gave (113.2 ps there): within the 137.8 ps stated before the RTL repairs, and 13.8 ps over the target of 100 ps, which stays missed. The early end is the clock pin of a gate copy, whose registers stand one gate delay behind it, against the latest ingress register.
- ``checks/targets.py`` passes: SLVT 23.0% in the shard, 8.7% at the top, 20.7% over the chip (125,757 cells); shard utilization 53.4%; both channels 7.97 um. ``checks/ir_map.py`` passes on both runs (SRAM power 3.018 and 5.023 mW at least). The shard's scan shift passes 4 of 4 chains.
- ``checks/ir_levels.py`` and ``checks/virus.py`` refused the pair of runs, as they should: the shard's GDS that the top's run read was not the one that the shard's run had judged (cause above).

Both sign-offs again, on GDS without timestamps
-----------------------------------------------

At commit d6ce569 the shard's GDS was streamed again (the only stage that ran), the shard's sign-off ran (``-j 13 --record``: SIGNOFF PASS, 28 checks, setup +30.8 ps at SS, hold +14.7 ps at FF, 27.81 mW, as before), the top's GDS was streamed again on it, and the top's sign-off ran:

.. code-block:: text

   FAIL  drc          3 of 5 items passed, 1207 s
           fail rule/M5.W.3: 4 of ... at (187.50, 149.56) in orchid_top, (187.50, 149.65) in orchid_top, (189.04, 130.74) in orchid_top and 1 more; stock blocks have none
           fail rule/M6.W.3: 4 of ... at (191.54, 75.66) in orchid_top, (192.00, 75.66) in orchid_top, (188.98, 130.77) in orchid_top and 1 more; stock blocks have none
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL orchid_top (not signed off): 28 passed; failed: drc

   checks/ir_levels.py
   ir_levels_mv VDD 14.50 (u_shard0) VSS 15.58 (u_shard3) at 1.25 x virus power, at most 18.90
   checks/virus.py
   virus_record events 1500 cycles 2094 kevent_cycles 1000 shard_pct 25.0/25.0/25.0/25.0 annotated_pct 100.00/100.00 power_mw 123.56 (top 12.34 + 4 x 27.81) energy_nj 304.27, estimates

``checks/ir_map.py`` passes again on both runs. The clock, flat-timing and scan checks above ran on the first pair of runs, whose netlists and extractions are the same; they were not run again.
The top's only failing check is drc, whose cause is the width of the trunk's rule (above).
