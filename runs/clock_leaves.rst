Own clock leaves and the block-pin delay rule
=============================================

The top of the build of commit 5250955 ended sign-off with ``SIGNOFF FAIL`` on clocks alone (clock slew 110.47 ps against 60 ps on four pins), and its clock skew through the hierarchy read 188.7 ps against 100 ps (run record 'Clock gate copies, the shards' register latency and the top's channel stage').
This record gives the two flow changes of commit f194b60 that answer those causes, the trials on the top's tree stage that came with them, and the top built again from its clock tree stage at that commit (``make final LEVEL=orchid_top``, eight threads).
The shard and the top's stages up to placement are those of the build of commit 5250955: their inputs did not change, the shard's tree stage run again at commit f194b60 gave a byte-identical database, and its ECO stage, run again by make since its stamp was newer than its database, gave a byte-identical database too, so its final database and views are unchanged.

Causes
------

- Clock slew: the tree builder hung two registers, ``u_alert_merge.alert_credit_q[2]`` and ``u_ingress.ready_q``, straight on third-level nets that also drive leaf buffers (``clknet_3_7_0_clk_regs`` and ``clknet_3_2_0_clk_regs``), and the scan order clocked a lock-up latch beside each from the same net. Sign-off's four slew misses were exactly these four pins (its ``sta.tsv`` of func at TT lists 6,655 register clock pins, and only these four are above 60 ps: 110.5, 110.5, 68.2 and 68.2 ps). A walk over the tree stage's databases found no other register on such a net at the top, and none in the shard, whose upper nets carry only the tree builder's dummy loads.
- Skew: the balance step had put one ``BUFx2`` at each of the clock pins of ``u_shard0`` and ``u_shard1``, for 10 to 13 ps of lateness, and it took 36.7 ps, which left those shards about 25 ps past the target and cost about 45 ps of skew in a trial on estimated parasitics.

Flow changes (commit f194b60)
-----------------------------

- ``flow/clock_leaves.tcl``, sourced by the top's trunk script right after the tree is built: every register, latch or macro clock pin on a net that also drives a tree buffer or clock gate moves behind a ``BUFx4`` of its own at the middle of those pins. Dummy loads stay. Legalization later in the stage places the new buffers.
- ``flow/cts.tcl``: the delay chain at a hardened block's clock pin still grows in rounds, but after each round the block's lateness is measured again, and the round's buffers come off where they did not bring the block nearer the target than it was. The pin is then left as it is.

Build of commit f194b60, top
----------------------------

Clock tree stage (``build/orchid_top/6_1_cts.log``):

::

    clock leaves: 1 pins of clknet_3_7_0_clk_regs behind clock_leaf_0
    clock leaves: 1 pins of clknet_3_2_0_clk_regs behind clock_leaf_1
    balance: registers 330.4 to 430.4 ps, target 408.4 ps
    balance: 1 delay buffers at u_shard0/clk taken off again (14.5 ps early before, -30.8 ps after)
    balance: 1 delay buffers at u_shard1/clk taken off again (14.5 ps early before, -30.8 ps after)
    balance: u_shard0/clk at 176.4 ps, its registers at 394.0 ps
    balance: u_shard1/clk at 176.4 ps, its registers at 394.0 ps
    balance: u_shard2/clk at 184.9 ps, its registers at 402.5 ps
    balance: u_shard3/clk at 184.3 ps, its registers at 401.9 ps
    balance: 46 delay buffers
    tree: registers and SRAMs 390.9 to 428.0 ps at SS

- All four shards' registers now come 6 to 14 ps before the target (two at 394.0 ps and two at 402 ps), where the build of commit 5250955 had two of them 31 ps past it (439.2 ps).
- The scan order put 30 lock-up latches in, 14 of them in place of dummy loads, and removed 54 buffers; hold repair then inserted 1,328 buffers (1,384 in the build of commit 5250955). After repair: setup -11.3 ps at SS (total -24.5 ps), hold +14.9 ps at FF.
- Global route: no overflow; 58 hold buffers; after repair setup +19.8 ps at SS and hold +15.0 ps at FF (+12.3 and +15.0 ps in the build of commit 5250955).
- ``flow/check_floorplan.py`` on the global-route database: 9 of 10 items pass, among them all 20 scan chains through their lock-up latches (commit 5e2d604). The channel item fails on 19 port input buffers (``input5488`` and others, repair buffers of nets that do not cross the channel) that lie in the west channel; no hold buffer lies in either channel at this stage.
- ``checks/flat_timing.py --stage 6_2_grt`` and ``checks/clock_tree.py`` (both levels' global-route databases, parasitics estimated from placement with the platform's clock wire setting, so only differences against runs on the same basis count): skew through the hierarchy 191.5 ps, insertion 561.8 ps, flat setup +17.2 ps at SS. The routed top of commit 5250955 read 236.8 ps and 607.0 ps on the same basis. Hold at FF read -27.6 ps inside the shard there, since the shard's global-route database lacks the hold buffers of its ECO; it is not a result.

Trials: the top's clock gates driving their registers
-----------------------------------------------------

The skew pair of the estimate above is a shard's ``u_score.alert_valid_q`` launching into the gating check of the top's ``g_lane[2].u_alert_buffer.g_row[2].u_row_gate.cell`` (source latency 551.9 ps, target latency 336.1 ps, 24.3 ps of pessimism removal). Two trials on copies of the top's placement, each with ``runs/trials/top_gate_flatten.patch`` (or its first version) applied in a work tree of its own, ran the tree and global-route stages at four threads and then the two checks as above:

.. list-table::
   :header-rows: 1

   * - Trial (estimated parasitics)
     - Skew
     - Pair
     - Flat setup
     - Hold buffers at the tree
     - Global route, after repair
   * - The flow of commit f194b60
     - 191.5 ps
     - ``u_shard2/u_score.alert_valid_q`` to ``g_lane[2].u_alert_buffer.g_row[2].u_row_gate.cell``
     - +17.2 ps
     - 1,328
     - setup +19.8 ps, hold +15.0 ps
   * - Alert buffer gates flattened (128 gates, 478 tree buffers removed)
     - 188.8 ps
     - ``u_shard2/u_score.alert_valid_q`` to ``u_alert_merge.u_merge_gate.cell_copy1``
     - +17.9 ps
     - --
     - setup +20.3 ps, hold +15.0 ps
   * - Every gate but the ingress rows flattened (324 gates, 1,177 tree buffers removed)
     - 178.0 ps
     - ``u_shard2/u_score.alert_valid_q`` to ``g_lane[2].u_alert_buffer.g_row[0].u_row_gate.cell``
     - +14.6 ps
     - 1,108
     - setup +20.2 ps, hold +15.0 ps

Flattening moved the gates' clock pins only about 14 ps later (336.1 to 349.6 ps). In the same estimate the shards' registers come later than the top's: mean early arrival 462.0 ps in the shards against 414.1 ps at the top, and late arrivals up to 561.8 ps against 537.2 ps. In the shard's own extraction the view's mean latency is 217.6 ps, and the estimate's platform wire setting lengthens the shard's deeper tree more than the top's, so the estimate overstates that gap; the extracted sign-off runs below give the figure that counts. The trials did not change the build: they gain 3 and 13.5 ps on this basis, and a change of the top's tree now would have meant routing the top again.
