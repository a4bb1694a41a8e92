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
