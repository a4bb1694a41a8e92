Clock gate copies, the shards' register latency and the top's channel stage
===========================================================================

The release-1.0 build missed the clock skew through the hierarchy (205.1 ps against 100 ps, run record 'Release 1.0').
This record gives the causes that its flat session showed, the flow changes of commits 7ded900 to 5250955, the trials that decided them, and the build of both levels from an empty build folder at commit 5250955 (``make final`` at each level and ``make shard-views``, at eight threads).

Causes in the release build
---------------------------

The flat session of the release run (``checks/flat_timing.py``, top build of commit d899227) gave these two causes.

- OpenSTA's skew counts the gating checks of clock gates, and the worst pair ended on the clock pin of the event pipe's advance gate (``u_event_pipe.u_advance_gate.cell/CLK``), launched by ``g_lane[0].u_cmd_queue.room_q``: clock arrivals 201.0 ps at the gate and 420.9 ps at the register, 14.87 ps of pessimism removal, 205.1 ps of skew. The gate drives 426 registers five to six buffer levels down, so its clock pin comes about 200 ps before theirs. The top's 62 clock gates had their clock pins at 201 to 261 ps.
- The top's tree balanced its registers to the shards' through the midpoint of the shard view's earliest and latest insertion (196.4 ps), where the shards' registers came 227 ps behind their clock pins in flat timing. The top's registers came 39 ps before the shards' on average (mean late arrival 416.3 ps at the top against 455.4 ps in the shards).

Flow changes
------------

- ``flow/clone_gates.tcl`` (commit 7ded900) copies every clock gate with more registers than a group holds ahead of the tree, one copy for each group of at most 16 registers, found by halving the registers at the median across the wider side of their box. Each copy keeps the gate's clock, enable and test enable and stands at its group's middle. Sign-off's equivalence check passed on both placed databases with the copies, in a trial at a group size of 32.
- The shard's view step writes the mean late clock arrival of its registers behind the clock pin at SS beside the slow view (``orchid_shard_clock.txt``, commits 12d39cf and 2748fd8), and the top's tree balances against it.
- In the shard, each copy drives its registers without the tree builder's levels below it, as an ``ICGx3`` (commit ac4227a), so its clock pin comes one gate delay before its registers instead of about 85 ps before them.
- At the top the copies keep the tree builder's levels (commit 0337570): in a trial of the top's tree stage with the shard's scheme, the delay chains that balanced the flattened copies ran faster at FF than the register tree (reference 218.4 ps against capture 287.5 ps at FF, 69 ps apart against 48 ps before), and the ingress hold buffers that followed cost 68 ps of setup at SS.
- The top's placement stage (``flow/channels_orchid_top.tcl``, commit ac4227a) moves the netlist cells out of the channels into the column, removes the channel buffers that served their old places and repairs their nets, so that the channels hold only repeaters of crossing nets.

Build of commit 5250955
-----------------------

Figures of the shard come from its logs in ``build/orchid_shard`` and sign-off's run of the shard; those of the top from its logs and its sign-off run.

Shard
~~~~~

- Clock tree stage: 70 gate copies; 76 gates drive their registers straight, and 276 of the tree builder's buffers went with that. The balance step put 92 delay buffers in and left the registers and SRAMs at 266.4 to 300.8 ps at SS (estimated parasitics). OpenSTA's skew in that stage reads 155.9 ps for setup, on the gating check of ``u_state.u_gate_factor.cell_copy12``, and 95.5 ps for hold.
- The scan order put 13 lock-up latches on the four chains (3, 4, 3 and 3), four of them in place of the tree builder's dummy loads, and hold repair then inserted 677 buffers (1,149 in the build of commit 04eb71b). After repair: setup +23.7 ps at SS, hold +15.0 ps at FF.
- Global route: no overflow, 21 hold buffers, setup +25.2 ps, hold +15.2 ps at FF.
- Detailed route: no markers after seven passes; on its extraction setup +38.8 ps at SS and hold +10.3 ps at FF.
- ECO: 25 new or resized cells (21 hold buffers), 1,037 nets routed again, three of them found by the pin-cut search. The incremental route went from 3,463 markers to none without DRT-1231. After it: setup +38.7 ps at SS, hold +14.7 ps at FF.
- ``signoff run signoff/orchid_shard.toml --record`` on the final database: ``SIGNOFF PASS orchid_shard: 28 passed``, setup +38.7 ps at SS, hold +14.7 ps at FF, clock skew 46.1 ps (56.9 ps in the release run), mean clock latency 236.3 ps at SS, clock slew 54.8 ps, IR drop 2.66 mV on VSS, 27.94 mW, 3,422.7 um2 of cells.
- ``python3 checks/scan_shift.py orchid_shard``: all four chains shift (649 to 673 flops, 13 lock-up latches).
- The view step wrote ``register_latency 217.6 2653``: the shard's registers come 217.6 ps behind its clock pin at SS on average.

Top
~~~

- Placement: the channel stage moved 5 cells out of the channels and removed 8 channel buffers of their nets. The floorplan check (``flow/check_floorplan.py`` on ``5_place.odb``) passed all 10 items: the west channel holds 276 cells and the east channel 179, all repeaters of nets that cross them, with the worst slew of those nets 233.2 ps at SS. The flow's report of the placement (func): setup +22.4 ps at SS, hold +12.4 ps.
- Clock tree stage: 326 gate copies, which keep the tree builder's levels below them. The balance step set the target at 408.8 ps (the top's registers at 330.4 to 447.6 ps before it) and put in 48 delay buffers, one of them a ``BUFx2`` at each of the clock pins of ``u_shard0`` and ``u_shard1``. With that buffer, loaded by the shard's clock pin, those two pins came at 221.6 ps against 184.9 and 184.3 ps at ``u_shard2`` and ``u_shard3``, which got none: 36.7 ps for one buffer, twice the 18 ps step that the rule counts on. The stage predicts the registers of the first two shards at 439.2 ps and of the other two at 402.5 and 401.9 ps. Registers and SRAMs of the top itself came to 373.3 to 443.5 ps.
- The scan order put 37 lock-up latches in, 21 of them in place of dummy loads, and removed 54 buffers; hold repair then inserted 1,384 buffers (1,465 in the build of commit 547f73b). After repair: setup -76.8 ps at SS (total -305.1 ps), hold +14.9 ps at FF.
- Global route: no overflow, 50 hold buffers; after repair setup +12.3 ps at SS, hold +15.0 ps at FF.
- Detailed route: no markers after seven passes, 74 minutes at eight threads; on its extraction setup +5.6 ps at SS, hold +0.8 ps at FF.

Trial: no delay buffer at the shards' clock pins
------------------------------------------------

On a copy of the top's routed database (``6_3_route``), ``runs/trials/shard_pin_chain.tcl`` took ``clock_delay_46`` and ``clock_delay_47`` off the clock pins of ``u_shard0`` and ``u_shard1`` and joined the pins to the trunk's shard buffers, as at the other two shards.
``checks/flat_timing.py --stage`` and ``checks/clock_tree.py`` then ran on the shard's final database with the top's routed one, and again with the copy, in a work tree of their own.
Both read parasitics estimated from placement with the platform's wire settings, which count clock wires at about 2.7 times the resistance of the tree's M5 layer, so the arrivals are later than extracted ones and only the differences between the two runs are read here.

.. list-table::
   :header-rows: 1

   * - Figure (func, SS, estimated)
     - Routed top as built
     - Without the two buffers
   * - Skew through the hierarchy
     - 236.8 ps
     - 191.5 ps
   * - Insertion through the hierarchy
     - 607.0 ps
     - 561.8 ps
   * - Spread of all registers, no pessimism removal
     - 213.2 ps
     - 168.0 ps
   * - Registers of ``u_shard0``, latest
     - 607.0 ps
     - 552.3 ps
   * - Registers of ``u_shard2``, latest
     - 561.8 ps
     - 561.8 ps
   * - Flat setup
     - -1.6 ps
     - +15.6 ps

The two buffers cost about 45 ps of skew and of insertion in this estimate, and the worst skew pair stays the same kind: a shard's ``u_score.alert_valid_q`` launching into the gating check of the top's ``g_lane[2].u_alert_buffer.g_row[2].u_row_gate.cell``, whose clock pin stands a few tree levels above its registers.
The trial changes only those two clock nets and ran no hold repair, so its hold figures are not a result.
The next build should keep a block's delay chain only where it brings the block nearer the target than it was, and take the step of a buffer at a block's pin from its measured delay.
- First ECO: 104 new or resized cells (63 hold buffers), 3,053 nets routed again, two of them from the pin-cut search. Its incremental route stopped with DRT-1231 in its third pass, on a pin that the search missed (run record 'Pin access errors in the top's ECO routes'), and the flow routed the ECO's database again from scratch.

Pictures
--------

.. figure:: placement_top_gates.png

   The top at placement, build of commit 5250955 (``flow/image.tcl`` and ``flow/image.py`` on ``5_place.odb``, as ``make image`` runs them). The channels hold only repeaters of the nets that cross them.

.. figure:: routing_shard_gates.png

   The shard's final database, build of commit 5250955 (``make final LEVEL=orchid_shard``).

Top, after the first ECO
~~~~~~~~~~~~~~~~~~~~~~~~

- The new route of the first ECO's database ended clean; after it setup +14.8 ps at SS and hold +7.8 ps at FF.
- The flavour round (``flow/eco_second.tcl``) changed one cell: setup +15.8 ps, hold +7.8 ps.
- The slew round (``flow/eco_slew.tcl``) found 238 pins within 10% of the slew limit, inserted 26 buffers in 14 nets (28 new or resized cells) and routed 1,061 nets again, seven of them from the pin-cut search. Its incremental route went from 4,206 markers to none without DRT-1231, and no pin was left within 10% of the limit. After it: setup +10.7 ps at SS, hold +9.5 ps at FF.
- The flow's final report (func): setup +35.6 ps at SS, hold +9.5 ps at FF; shift setup +451.5 ps. The 6,587 registers of the top have a mean clock latency of 351.0 ps at SS (311.7 to 395.3 ps) and 218.9 ps at FF.

.. figure:: routing_top_gates.png

   The top's final database, build of commit 5250955 (``make final LEVEL=orchid_top``).
- ``flow/check_floorplan.py`` on the top's final database: the east channel holds only repeaters of crossing nets (163 repair and 19 clock buffers) besides fill and tap cells, worst slew of its nets 280.9 ps; the west channel holds 269 repair and 16 clock buffers of crossing nets and also 213 hold buffers and 23 repair buffers of other nets (185 hold buffers in the release build). As in earlier builds, the script's placement items count fill and tap cells as inserted logic and fail on the scan segments that the lock-up latches split, so only its channel figures are read on a final database.

Sign-off of the top
~~~~~~~~~~~~~~~~~~~

``signoff run signoff/orchid_top.toml -j 8 --record`` on the top's final database, with the shard's passing run beside it.
It ended ``SIGNOFF FAIL orchid_top (not signed off): 28 passed; failed: clocks`` (drc passed after 1,653 s, levels and goals passed) and wrote the top's row of ``runs/signoff.csv``: 124.5 mW, 4,261.3 um2 of the top's own cells, 100,508 um2 of die. The figures: setup +35.7 ps at SS (``evt_data[90]`` to ``u_ingress.capture_event_q[90]``), hold +9.5 ps at FF and +15.1 ps at TT, IR on the 480 bump points of each rail, scan shift through all 20 chains (``checks/scan_shift.py orchid_top``: 17,082 scan flops, 89 lock-up latches, longest chain 1,458 flops).
``clocks`` failed on clock slew at TT:

::

    fail slew/func/TT: 110.47 ps (at most 60), u_alert_merge.alert_credit_q[2]$_SDFF_PN0_/CLK; 4 of 6649 pins over

That register and the lock-up latch ``scan_lockup_29`` hang straight on the third-level tree net ``clknet_3_7_0_clk_regs``, about 45 um from its ``BUFx12`` driver, which also drives 13 leaf buffers. Both are there in the clock tree stage's database already: the tree builder put the register and a dummy load on that net, and the scan order made the dummy load a lock-up latch. It was not found before sign-off. The next build should give such sinks a leaf buffer of their own after the tree. The three items are on the pending list with this cause.

Project checks on the sign-off runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``checks/flat_timing.py`` (extracted, both levels flat): setup +19.9 ps at SS (``evt_data[90]`` to ``u_ingress.capture_event_q[90]``), hold +9.4 ps at FF, shift setup +663.6 ps; every mode met.
- ``checks/clock_tree.py``: skew through the hierarchy 188.7 ps against 100 ps (205.1 ps in the release run), insertion 454.2 ps against 595 ps (486.8 ps). Registers at SS: top 291.2 to 392.4 ps, ``u_shard0`` and ``u_shard1`` 351 to 454 ps, ``u_shard2`` and ``u_shard3`` 307.4 to 403.4 ps, SRAMs 291.2 to 438.0 ps. The skew pair is ``u_shard0/u_score.alert_valid_q`` to the clock pin of the top's gate copy ``g_lane[3].u_alert_buffer.g_row[2].u_row_gate.cell_copy2``, with a spread of 163.0 ps over all registers. The two shards with the delay buffer at their pins come about 50 ps after the other two, as the stage predicted and the trial above measured.
- ``checks/targets.py``: SLVT 26.3% in the shard, 7.8% at the top, 23.1% over the chip; shard utilization 53.6%; channels 7.97 um.
- ``checks/ir_levels.py``: at 1.25 times virus power, 14.83 mV on VDD (``u_shard0``) and 15.17 mV on VSS (``u_shard3``), within 18.9 mV.
