Top's second ECO round
======================

The top's final database of commit c07ed9c came from a full reroute of its first ECO, which undid most of that ECO's repairs (Top routing).
A second ECO round repairs the routed database of the first. This record follows its versions, up to the one that the flow takes since commit 207dd02, which swaps threshold voltages only.

Starting point
--------------

Timing of the first ECO's routed database (``6_4_eco``), from the round's own log:

::

    == after the first ECO
    SS setup -89.5 ps (total -89.5) hold 16.3 ps (total 0.0)
    FF setup 139.6 ps (total 0.0) hold -23.0 ps (total -302.8)

The worst setup path runs from ``evt_valid`` through three hold buffers of the first round (``hold15264`` to ``hold15266``), whose hold slack at FF was +102.2 ps, so they were no longer needed.
13 pins broke the 320 ps slew limit at SS, worst ``u_event_pipe.stage3_event_q[25]`` D at 406.4 ps.

Repair
------

- ``repair_design`` put 15 buffers on 10 nets for slew.
- ``repair_timing -setup`` with a 5 ps margin resized 8 cells (6 of them Vt swaps) and brought the input path to +7.7 ps. Buffer removal was allowed in this round, but none was taken.
- ``repair_timing -hold`` with the first round's 15 ps margin found 517 endpoints and put in 550 buffers, and 61 of them found no legal place with the old cells held. This round therefore keeps a margin of 5 ps: 155 endpoints and 135 buffers.

Legalization
------------

Even the 155 cells of the 5 ps round did not all fit: with the old cells held in place, 23 found no legal place (DPL-0036).
All 23 stand at x = 2.5 to 89 um, y = 134.5 to 147 um, in or at the mouth of the 8 um channel between ``u_shard0`` and ``u_shard1``.
A probe of the final database of commit c07ed9c counted 3,613 cells in that channel (626 um2 of its 1,375 um2), 1,372 of them hold buffers and 915 of ``u_ingress``, among them the eight rows of the event FIFO.
Both stops of the first ECO's incremental route with DRT-1231 were on D pins of those rows.
The layout picture of the top (runs/routing_top.png, now from the final database of commit 207dd02, whose cells and wires are those of commit c07ed9c) shows that channel as the dense band between the two west shards.

When legalization with the old cells held fails, the round now lets every cell move apart from those on a clock net, and routes the nets of every cell that moved again.
The first trial also let clock cells move, and the incremental global route then dropped the non-default rule of a clock net (GRT-0273) and ran for over half an hour; it was stopped.
With clock cells held, 1,068 cells moved (at most 12.2 um, 1,205 um in all) and 6,731 nets lost their wires.

Routing
-------

The incremental global route of those nets still ran for 33 minutes at the default 50 congestion iterations without ending, and was stopped.
With five iterations and ``-allow_congestion`` it ended in minutes with GRT-0115 (congestion left), and the detailed router took the rest, at 6 threads in a trial folder (commit d679347):

::

    [INFO DRT-0195] Start 0th optimization iteration.
    [INFO DRT-0199]   Number of violations = 7352.          (39 min 38 s)
    [INFO DRT-0195] Start 1st optimization iteration.
    [INFO DRT-0199]   Number of violations = 986.           (41 min 21 s)
    [INFO DRT-0195] Start 2nd optimization iteration.
    [ERROR DRT-1231] Pin g_lane\[0\].u_cmd_queue.g_row\[1\].row_q\[56\]$_DFF_P_/SE does not have access point

So the route stopped as the first ECO's did, in the 2nd iteration and on a row flop, this time the scan enable of a command-queue row in the top.
Whether that flop moved in legalization or lay beside a cell that moved was not checked.
The retry of commit d679347 (the pin's cell and its neighbours routed again along the kept guides) would have taken another hour and a half, which the session did not have, so it was not run, and flow/eco_retry.tcl was removed again.

Threshold voltages only
-----------------------

The second round (flow/eco_second.tcl, stage ``6_5_eco``) now only swaps threshold voltages on the routed database.
The kit's three flavours of a cell share its footprint and pins, so no cell moves, and the stage checks that no cell changed more than its flavour.
The setup repair takes only ``vt_swap`` moves, and the driver of every net over the slew limit takes the SLVT flavour.
``global_route -start_incremental`` must come first: without it the resizer crashed in ``grt::GlobalRouter::addDirtyNet`` on the first swap (signal 11).

::

    [INFO RSZ-0051] Resized 6 instances: 0 up, 0 up match, 0 down, 6 VT
    eco: _24982_ NOR2x1_ASAP7_75t_R to NOR2x1_ASAP7_75t_SL for slew
    eco: _24987_ INVx1_ASAP7_75t_R to INVx1_ASAP7_75t_SL for slew
    eco: _24991_ AND3x1_ASAP7_75t_R to AND3x1_ASAP7_75t_SL for slew
    eco: u_ingress.channel_event_q[62]$_DFF_P_ SDFHx1_ASAP7_75t_R to SDFHx1_ASAP7_75t_SL for slew
    eco: 10 cells changed flavour

The six setup swaps are the path from ``evt_valid``: ``input4964``, ``hold15265``, ``hold15266``, ``wire15261`` and ``_24996_`` to SLVT, and ``hold6340``.
In that version hold was not repaired, since the buffers on the failing paths are already the slowest flavour; the round of commit 207dd02 repairs it on the clock side (below).
Six pins still break the slew limit, all D pins of ``u_event_pipe.stage3_event_q``. Each is driven by an SLVT OR4x1 of the FIFO's read select over a long ``head_event`` net (read in a session on the round's database).

A first version saved the swapped database as it was, on the reading that a swap of flavour needs no new wires.
Its final database timed at +21.4 ps of setup at SS, but sign-off's routing check found 10 signal nets open:

::

    FAIL  routing      5 of 6 items passed
            fail opens: 10 of 29163 signal nets open: _13315_ (_23267_/A on M1 at 191.943 175.365 um does not reach _23203_/A),
            net15263 (hold15264/Y on M1 at 4.194 121.464 um does not reach input4964/A), ...
    FAIL  parasitics   0 of 3 items passed
            fail SS: 10 of 29160 loaded nets have no or partial parasitics (unrouted or open?)

A session on that final database found no wire at all on the five of those nets that it read, all on swapped cells, although the pin shapes of the three flavours of ``BUFx2`` are the same in the kit's LEFs.
Which step took the wires off was not traced. The resizer ran with the incremental global route started, which updates the nets of every changed cell.
The stage therefore routes the nets of the swapped cells again (an incremental global route at five congestion iterations and a detailed route) and checks that every net has a wire.

Sign-off of the first version
-----------------------------

``signoff run signoff/orchid_top.toml`` with every check but the decks and the record ran on the final database of that first version (before the nets of the swapped cells were routed again):

::

    FAIL  routing      5 of 6 items passed
    FAIL  parasitics   0 of 3 items passed
    OPEN  slack        57 of 63 items passed
            fail hold/func/FF: -0.023217 ns, u_ingress.channel_event_q[94]$_DFF_P_/QN to
            u_ingress.g_row[5].row_q[35]$_DFF_P_/SI; 78 of 13868 endpoints miss, by 0.3147 ns in all
            fail hold/func/TT: -0.008435 ns, same path; 1 of 13868 endpoints miss
    OPEN  electrical   16 of 19 items passed
            fail slew/func/SS: 6 pins over; worst u_event_pipe.stage3_event_q[25]$_DFF_P_/D 0.4064 ns
    FAIL  levels       0 of 1 items passed
            fail orchid_shard: no run of its own has judged this GDS
    SIGNOFF FAIL orchid_top (not signed off): 20 passed; failed: routing, parasitics, levels;
      open: power, ir, slack, electrical

Setup at SS read +21.1 ps (``setup_slack_ns=0.021066``), against -91.1 ps on commit c07ed9c, and equiv, rtl and structure passed with the configuration of commit a728da2.
That timing stands on nets without wires, so it is not a result.

The levels miss came from the shard's GDS: the shard's ECO and final stages ran again after the ECO scripts were split (their databases came out byte for byte as before), and the GDS was streamed again with a new date.
A whole sign-off run of the shard on that GDS then passed again (SIGNOFF PASS, 28 checks, setup +1.2 ps at SS, hold +14.7 ps at FF, 27.43 mW, 1.74 mV).

Figures
-------

============================================ ========= ======== ========== =========
Database                                     Setup SS  Hold FF  Slew pins  Router
============================================ ========= ======== ========== =========
first ECO, full reroute (c07ed9c), sign-off  -91.1     -23.0    13         0
second round, routed trial (d679347)         --        --       --         stopped
second round, swaps only, sign-off           +21.1     -23.2    6          10 opens
============================================ ========= ======== ========== =========

Routing the swapped cells' nets
-------------------------------

The stage as committed in 105b700 routed the 23 nets of the swapped cells again, at 8 threads. No cell moved. The detailed route stopped on the same pin as the routed trial:

::

    eco: 23 nets routed again
    [INFO DRT-0199]   Number of violations = 736.   (0th iteration, 25 min 16 s)
    [INFO DRT-0199]   Number of violations = 702.   (1st iteration, 24 min 12 s)
    [INFO DRT-0195] Start 2nd optimization iteration.
    [ERROR DRT-1231] Pin g_lane\[0\].u_cmd_queue.g_row\[1\].row_q\[56\]$_DFF_P_/SE does not have access point

So this stop does not come from the round's new or moved cells: 23 rerouted nets and no moved cell gave the same pin as 6,731 nets and 1,068 moved cells.
The 700 or so markers that the incremental route leaves after two iterations, against none in the full route of the same database, suggest that an incremental detailed route of this top starts from wires that its checker does not accept.
Neither was traced further.
The top's final stage therefore takes the first ECO's database again (``ECO_LAST_orchid_top``), and the second round stays in the Makefile as ``build/orchid_top/6_5_eco.odb``, out of the chain.

Repair and a full route along the kept guides
---------------------------------------------

A trial (commit 3f39f6b) took the round back to new cells and routed every signal net again, so that no incremental detailed route was needed.
The repair ran on the first ECO's extraction, from its own log (``build/orchid_top/6_5_eco_placed.log`` of that commit):

- ``repair_design`` put 15 buffers on 10 nets, and setup repair at a 10 ps margin resized 10 cells (8 Vt swaps, 2 up), to +16.5 ps at SS.
- Hold repair at a 10 ps margin found 265 endpoints and put in 250 buffers.
- With the old cells held, 38 of the 272 new or resized cells found no legal place. With every cell but those on a clock net free, 1,485 cells moved (at most 16.3 um), and the 2,154 nets on the touched cells got new guides from an incremental global route at five congestion iterations with congestion allowed (GRT-0115).
- Timed on the first ECO's extraction and the new guides: setup +16.5 ps at SS, hold +10.1 ps at FF, 7 slew pins.

Then 27,271 signal nets, the clock's too, lost their wires, and the detailed route took the kept guides (8 threads, 1 h 27 min, alongside the trial below):

::

    [INFO DRT-0199]   Number of violations = 9409.   (0th iteration)
    [INFO DRT-0199]   Number of violations = 1114.   (1st)
    [INFO DRT-0199]   Number of violations = 632.    (2nd)
    [INFO DRT-0199]   Number of violations = 8.      (3rd)
    [INFO DRT-0199]   Number of violations = 0.      (4th)

So the full route ended clean, with no DRT-1231. But its extraction read:

::

    == after the second ECO
    SS setup -7541.0 ps (total -310220.5) hold 19.1 ps (total 0.0)
    FF setup -5419.4 ps (total -221729.2) hold -15.1 ps (total -1234.9)

with 303 pins over the slew limit, worst ``hold14773/A`` at 5.79 ns.
The worst path runs from ``u_ingress.channel_event_q[50]`` through three of the new hold buffers to ``u_ingress.g_row[5].row_q[50]``, each stage driving 135 to 162 fF.
A session on the repaired database before its route found 69 guides on the first net of that path (``_06817_``), whose boxes add up to 904 um, from a register at x = 9.0 um, y = 135.8 um in the west channel.
So the incremental global route, with congestion allowed, sent the touched nets round the crowded channel, and the detailed route followed the guides.

A second trial kept the wires of the 1,324 clock nets, so that the tree's arrivals would stay those that hold was repaired against, and routed the other 25,947 nets along the same guides at 6 threads.
It read 10,510 markers after its 0th iteration and 7,524 at 30% of its 1st, against 1,114 at the end of the first trial's 1st, and was stopped. It had the same detoured guides.

The trial is left out of the flow. A full global route from scratch would give sane guides, but the first ECO's full route shows what that costs: it moved the tree's arrivals and undid hold (Top routing).


Threshold voltages and clock skew
---------------------------------

The round that the flow now takes (flow/eco_second.tcl and flow/eco_second_apply.tcl, stage ``6_5_eco``) adds no cell and changes no wire.
One session plans swaps of flavour on the first ECO's routed database and its extraction, and writes them to ``6_5_eco_swaps.tcl`` (generated, in the build folder); a second session applies them to the database with ``dbInst::swapMaster``, with no router running, checks that every net keeps its wire with the same entries, and extracts again.

Hold is repaired by clock skew. Every hold miss at FF ran from a register on the free clock into a register behind a row clock gate, whose clock came about 50 ps later at FF: for the worst, ``u_ingress.channel_event_q[94]`` to ``u_ingress.g_row[5].row_q[35]``/SI, the launch clock arrived at 309.9 ps and the capture clock at 367.4 ps.
For each missing pair, the clock cells that only the capturing register's clock passes are tried in the fastest flavour, one at a time. A swap stands only if it lowers the total hold miss at FF, adds no setup miss at SS and keeps hold at SS met, all judged with the scan enable held at 0 as in sign-off's func mode.
A probe had shown that the SLVT flavour for the gate of row 5 and its 32 buffers took the worst miss from -23.0 to -12.1 ps.

From the round's logs (8 threads):

::

    == after the first ECO
    SS setup -89.5 ps (total -89.5) hold 16.3 ps (total 0.0)
    FF setup 139.6 ps (total 0.0) hold -23.0 ps (total -302.8)
    eco: skew round 1, 13 of 195 swaps stand, FF hold -0.4 ps (total -0.4), SS hold 20.3 ps, setup -33.9 ps
    == after the skew swaps, with the port budgets counted again
    SS setup -64.7 ps (total -64.7) hold 23.6 ps (total 0.0)
    [INFO RSZ-0051] Resized 4 instances: 0 up, 0 up match, 0 down, 4 VT
    eco: 21 cells change flavour
    == after the second ECO                       (on its own extraction)
    SS setup -3.3 ps (total -3.3) hold 23.6 ps (total 0.0)
    FF setup 159.8 ps (total 0.0) hold -0.4 ps (total -0.4)
    SS clock clk: 6550 registers, latency 528.1 mean, 479.4 to 562.3

- 13 clock cells took the SLVT flavour: the gate subtree of ``u_ingress`` row 5 (4 buffers) and the free tree's upper buffers ahead of the row gates (``clkbuf_0_clk``, ``clkbuf_1_0_0_clk``, ``delaybuf_37_clk`` to ``delaybuf_42_clk``, ``clkbuf_leaf_0_clk``). The mean arrival at SS fell from 551.3 to 528.1 ps.
- The SDC counts the port budgets from the registers' mean arrival, so the input path ``evt_valid`` to ``u_ingress.capture_valid_q`` lost about 23 ps with it. The round reads the SDC again after the skew swaps, and the setup repair (``vt_swap`` only) then swapped 4 cells of that path.
- The drivers of 4 nets over the slew limit took the SLVT flavour. The 6 ``stage3_event_q`` D pins behind the FIFO's ``head_event`` nets still break it (worst 406.4 ps), since their OR4 drivers are SLVT already.
- Setup read +14.9 ps in the planning session and -3.3 ps in the apply session's report on its own extraction, while the final stage's report (+14.9 ps) and sign-off (+13.3 ps) read the same wires as the plan did. The apply session loads both corners at once, the final report one corner a session; the gap was not traced further.
- A third pass that slows the launching register's clock cells (RVT) was written and started in a trial folder, and stopped unfinished for time; commit 377c84d put it in the flow (next section).


Launch-side swaps
-----------------

Commit 377c84d adds a pass to the round, after the capture-side rounds and before the SDC is read again.
Each pair whose hold slack at FF stays under 2 ps (a target that covers the small differences between the planning session's timer and sign-off's, 0.05 ps on the last miss) has its launching register's clock brought later: each clock cell that only the launch passes tries the RVT flavour, one at a time.
A swap stands if it raises the worst hold slack at FF by 0.05 ps or more, keeps the total hold miss, keeps setup at SS above the floor and its total, keeps hold at SS met, and adds no pin over the slew limit.
Both passes now share one procedure, and the rebuilt round wrote the same swap list as the first version of the pass.

From the round's planning log (8 threads):

::

    eco: skew round 1, 13 of 195 swaps stand, FF hold -0.4 ps (total -0.4), SS hold 20.3 ps, setup -33.9 ps
    eco: launch round 1, 3 of 26 swaps stand, FF hold 2.4 ps (total 0.0), SS hold 9.1 ps, setup -24.4 ps
    == after the skew swaps, with the port budgets counted again
    SS setup -56.0 ps (total -56.0) hold 23.6 ps (total 0.0)
    FF setup 148.2 ps (total 0.0) hold 2.8 ps (total 0.0)
    eco: 23 cells change flavour
    == after the swaps, on the first ECO's extraction
    SS setup 11.6 ps (total 0.0) hold 23.6 ps (total 0.0)
    FF setup 170.6 ps (total 0.0) hold 2.8 ps (total 0.0)

- The three launch swaps are register-tree buffers of the top: ``clkbuf_0_clk_regs``, ``clkbuf_3_2_0_clk_regs`` and ``clkbuf_leaf_12_clk_regs``, which clocks ``u_ingress.channel_event_q[94]``. The first of them sits high in the tree, so the whole register tree below it comes later.
- The final stage's own report (``build/orchid_top/6_final_timing.txt``) reads ``func SS setup 11.6 ps`` and ``func FF hold 2.8 ps``, with no miss in shift or mbist.

Sign-off of the final database
------------------------------

``make final LEVEL=orchid_top`` (8 threads) took the round's database through fill, the hand-off files, the GDS and the picture (runs/routing_top.png). Its own report (``build/orchid_top/6_final_timing.txt``, one corner a session):

::

    func SS setup 14.9 ps (total 0.0) hold 23.6 ps (total 0.0)
    func FF setup 172.3 ps (total 0.0) hold -0.4 ps (total -0.4)

``signoff run signoff/orchid_top.toml --only`` every check but drc, lvs and record (folder build/signoff/orchid_top, 10 minutes), on commit 207dd02:

::

    PASS  routing      6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    OPEN  slack        60 of 63 items passed
            fail hold/func/FF: -0.000354 ns (at least 0), u_ingress.channel_event_q[94]$_DFF_P_/QN to
            u_ingress.g_row[5].row_q[35]$_DFF_P_/SI; 1 of 13868 endpoints miss, by 0.000354 ns in all
            (the same in shift and mbist)
    OPEN  electrical   16 of 19 items passed
            fail slew/func/SS: 6 pins over; worst u_event_pipe.stage3_event_q[25]$_DFF_P_/D 0.4064 ns (at most 0.32)
    OPEN  power        0 of 1 items passed   (the tool item on power.macro_mw)
    OPEN  ir           0 of 1 items passed
    SIGNOFF PARTIAL orchid_top (not signed off): 23 passed; open: power, ir, slack, electrical;
      not applicable: frozen, antenna, rebuilt, faults; not run: drc, lvs, record

Its figures: setup +13.3 ps at SS, +117.9 ps at TT and +172.0 ps at FF; hold +23.6 ps at SS, +14.2 ps at TT and -0.35 ps at FF; clock skew 83.0 ps and port skew 48.7 ps in the top's own registers, mean arrival 528.1 ps at SS; no open net.
The decks (``--only drc,lvs``, folder build/signoff/orchid_top_decks) ran on this GDS alongside: ``PASS  lvs  7 of 7 items passed`` and ``PASS  drc  3 of 3 items passed`` (the deck on 227 of the die's 1,134 windows, 31 minutes).

The project's own checks on the same build: ``python3 checks/flat_timing.py`` read ``flat_slack_ps setup -21.9 (func SS) hold -0.3 (func FF)``, worst setup ``evt_valid`` to ``u_ingress.capture_valid_q``; ``python3 checks/clock_tree.py`` read ``clock_skew_ps 245.8 insertion_delay_ps 642.5`` (213.1 and 656.1 on commit c07ed9c), since the SLVT swaps brought the top's free tree earlier against the shards' registers; ``checks/targets.py`` passed (SLVT 22.6% in the shard).

Sign-off with the launch-side swaps
-----------------------------------

``make final LEVEL=orchid_top`` (8 threads) on commit 377c84d; the picture (runs/routing_top.png) shows the same wires as before, since the round changes none.
``signoff run signoff/orchid_top.toml --only`` every check but drc, lvs and record (folder build/signoff/orchid_top, 14 minutes beside other runs):

::

    OPEN  power        0 of 1 items passed, 501 s   (the tool item on power.macro_mw)
    OPEN  ir           0 of 1 items passed, 501 s
    PASS  parasitics   3 of 3 items passed, 520 s
    OPEN  electrical   16 of 19 items passed, 520 s
            fail slew/func/SS: 6 pins over; worst u_event_pipe.stage3_event_q[25]$_DFF_P_/D 0.4064 ns (at most 0.32)
            (the same in shift and mbist)
    FAIL  slack        63 of 64 items passed, 521 s
            fail pending/*: nothing fails under the pending row orchid_top:slack: remove the row
    PASS  routing      6 of 6 items passed, 828 s
    SIGNOFF FAIL orchid_top (not signed off): 23 passed; failed: slack; open: power, ir, electrical;
      not applicable: frozen, antenna, rebuilt, faults; not run: drc, lvs, record

So every timing item passed, and the only failure was the pending row for the hold miss, which is now removed.
Its figures: setup +9.6 ps at SS, +118.0 ps at TT and +172.5 ps at FF; hold +2.8 ps at FF, +14.2 ps at TT and +23.6 ps at SS, the same in func, shift and mbist; clock skew 96.5 ps and port skew 49.8 ps in the top's own registers (83.0 and 48.7 ps on commit 207dd02), mean arrival 529.2 ps at SS.
Setup at SS is 3.7 ps below that of commit 207dd02; which of the round's swaps took it was not read.

The decks (``--only drc,lvs``, folder build/signoff/orchid_top_decks) ran on this GDS alongside: ``PASS  lvs  7 of 7 items passed`` and ``PASS  drc  3 of 3 items passed`` (the deck on 227 of the die's 1,134 windows, 39 minutes beside other runs).

The project's own checks on the same build:

- ``make check-flat``: flat timing reads setup -18.4 ps at SS on 1 endpoint (``evt_valid`` to ``u_ingress.capture_valid_q``, func and mbist) and hold +2.8 ps at FF; shift meets both. The top's own sign-off meets that input path: flat timing takes the port budget's reference register from the mean arrival of every register, and picked ``u_shard0/u_order.update_kind_q[0]`` at 598.4 ps, against the top's own mean of 529.2 ps. The clock check reads skew 256.3 ps and insertion 642.5 ps at SS (limits 100 and 595): the top's registers arrive from 446.9 to 612.0 ps, each shard's from about 495 to 642 ps.
- ``signoff run ... --only power,ir`` (folder build/signoff/top_power) still stops on power.macro_mw, and ``make check-ir-top RUN=build/signoff/top_power`` passes on this database: VDD 5.50 mV and VSS 6.31 mV (1.00% of 0.63 V, against 1.9%), with 12.07 mW in the top's own cells and SRAMs and 121.78 mW with the shards. The maps in runs/ir_top_vdd.png and runs/ir_top_vss.png are from this run.

Whole sign-off run of the top
-----------------------------

``signoff run signoff/orchid_top.toml`` with every check (folder build/signoff/orchid_top_full, about 45 minutes beside other runs), on the final database of commit 377c84d with the pending list of commit 3b13383:

::

    PASS  slack        63 of 63 items passed
    OPEN  electrical   16 of 19 items passed      (the 6 slew pins, at SS in each mode)
    OPEN  power        0 of 1 items passed        (the tool item on power.macro_mw)
    OPEN  ir           0 of 1 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    OPEN  record       0 of 1 items passed
            error run: runs/signoff.csv has no row for orchid_top: run once with --record, and commit it
    SIGNOFF OPEN orchid_top (not signed off): 26 passed; open: power, ir, electrical, record;
      not applicable: frozen, antenna, rebuilt, faults

So every check of the top has now run in one run, and everything that fails stands in signoff/pending.

Slew round (trial)
------------------

Commit b03aafa put a round between the first ECO and the flavour round (``6_4_slew``): ``repair_design -slew_margin 20`` on the first ECO's extraction, legalization, and a route of every signal net again from a full global route, as the first ECO's reroute does. It ran in a separate work tree and build folder at 8 threads, beside other runs; its final's picture is runs/routing_top_slew_trial.png.

From its logs:

::

    eco: 13 pins over the slew limit
    [INFO RSZ-0034] Found 42 slew violations.
    [INFO RSZ-0039] Resized 9 instances.
    [INFO RSZ-0038] Inserted 51 buffers in 35 nets.
    [ERROR DPL-0036] Detailed placement failed.        (old cells held: 12 new buffers found no place)
    eco: 590 cells moved in legalization               (every cell free but those on a clock net)
    eco: 29160 nets lose their wires
    Total          4369937        394785            9.03%             0 /  0 /  0
    [INFO DRT-0199]   Number of violations = 0.        (after 7 iterations, 1 h 46 min)
    == after the slew round, routed again
    SS setup -115.1 ps (total -115.1) hold 29.5 ps (total 0.0)
    FF setup 147.2 ps (total 0.0) hold 6.7 ps (total 0.0)

The full route from scratch moved the tree's mean arrival at SS to 520.4 ps, and this time hold came out met at both corners before any swap.
The flavour round then swapped 8 cells (setup from -84.8 to +16.9 ps at SS in its planning session, with the SDC read on the new extraction), with no skew or launch swap needed.

A whole sign-off run of that final (separate folder) read setup +18.5 ps at SS, +110.1 ps at TT and +163.7 ps at FF; hold +6.7 ps at FF, +17.0 ps at TT and +29.5 ps at SS; clock skew 65.4 ps in the top's own registers; LVS and DRC passed. But electrical failed at every corner on one pin:

::

    fail slew/func/SS: 1 pins over; worst u_ingress.g_row[4].row_q[54]$_DFF_P_/SI 0.7442 ns (at most 0.32)
    fail slew/func/FF: 1 pins over; worst u_ingress.g_row[4].row_q[54]$_DFF_P_/SI 0.738 ns (at most 0.32)

A probe of that net (``net5616``) found a repair buffer of the round, ``wire5617`` (SLVT) at x = 86 um, driving that scan input at x = 4 um across the west channel: 47.5 fF of wire and 248 ps of wire delay at SS, with 19.4 ps of slew at the driver.
So the slew repair cured the six ``head_event`` pins and made a worse one: a resistive route through the crowded channel, which only another route could mend.
Its ``levels`` check also failed (``orchid_shard: no run of its own has judged this GDS``), since the work tree streamed the shard's GDS again from the same DEF; that is a fault of the trial's set-up, not of the round.
The IR stand-in on that final read VDD 5.50 mV and VSS 6.15 mV (0.98%).

The trial is left out of the flow (the final stays that of commit 377c84d): it trades 3 failing slew items, at SS only, for 9, at every corner. What it shows for a next round: the slew repair's new buffers need a place outside the west channel, or a route on the upper layers for nets that cross it.

Open
----

- Six slew misses on the ``head_event`` nets, whose drivers are SLVT already; a buffer there needs routing, and the slew round of the trial above moved the miss to a repair buffer's net across the west channel.
- The cause of DRT-1231 in the incremental routes of this top was not found. A session read a preferred access point on every signal pin of the first ECO's database, those of the three stopped pins included.
- The apply session's own report reads setup 13.6 ps worse than the final report on the same wires (-2.0 against +11.6 ps on commit 377c84d); not traced.
- A floorplan that keeps the ingress FIFO's rows out of the west channel, the likely cure for the routing trouble, was not tried.
- The clock spread through the hierarchy (256.3 ps) and flat timing's input path (-18.4 ps) stay open.
