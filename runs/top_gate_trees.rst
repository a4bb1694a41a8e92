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
- Trunk round (``6_7_trunk``): 21 nets came within 72 nm of ``clk_trunk`` after the slew round, so the trunk lost its wire and was routed again with them. Its route went from 14,522 markers through 14,519, 14,495, 79, 26, 26 and 9 to 6 at the eleventh iteration, and stayed at 6 up to the 45th, when this record was last written; the route goes on to its 64th iteration.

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

The routed top after its first ECO round (``flow/image.py`` on that database's DEF):

.. image:: routing_top_gate_trees.png

Not run on this build yet: the end of the slew round, the trunk round, the final stage, sign-off of the top, and the project's checks on the sign-off runs (``checks/flat_timing.py``, ``checks/clock_tree.py`` and the rest). Until they pass, the top that is signed off is that of the layout inputs of commit 9f0db3c, with its two misses.
