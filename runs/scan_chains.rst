Top placement with rebalanced chains
====================================

Both levels were stitched again to fix two faults in the scan chains, and the top was placed again with chains that fit the limit.

Cause
-----

The RTL ties ``scan_out[0]`` to ``scan_out[3]`` low, and synthesis puts a BUFx2 between each tie and its port.
The stitcher moved the port onto the chain's last net but left the buffer driving the old net, which ``write_verilog`` then wrote under the port's name.
Every port of chains 0 to 3 had two drivers at both levels, so no chain shifted:

::

    fail: chain 0: 747 flops, inverting overall
      net \scan_out[0]5619 of orchid_shard is driven by _57955_/Y, output5620/Y
      38 of 64 shifted bits wrong, first at cycle 748 (x for 1)
    scan_chains_passing 0/4 (orchid_shard, longest 747 flops, limit 1500)
    scan_chains_passing 0/20 (orchid_top, longest 1637 flops, limit 1500)

The top's 6,546 scan flops were all cut into its own four chains, above the limit of 1,500:

::

    warning: 6546 scan flops need chains of 1637, above the limit of 1500
    fail: 4 chains of at most 1500 flops hold every scan flop, 16 shard chains wired through
      chain 0 holds 1637 flops, above 1500

Fix
---

- The stitcher keeps the synthesis buffer of each tied ``scan_out`` and moves its input to the chain's last net. The tie goes once nothing else uses it.
- The top's chains 0 to 3 are filled to 1,450 flops, 50 under the limit. The other 746 go in segments of 46 or 47 flops ahead of the 16 shard chains.
- Each shard copy takes the flops nearest the line from its four ``scan_in`` ports to its scan pins, and its share is cut into four lanes side by side along that line.
- The floorplan check traces each chain through its segment into the copy and fails on segments that differ by more than one flop. The scan shift check fails on a top flop behind a shard.

A first version gave each of the 16 lines its own nearest flops.
The four lines of a copy nearly coincide, so the segments filled last took flops far off their line.
It needed 5,493 um of links over the 16 segments, against 4,569 um with lanes.

Figures
-------

================================== ================== ============
Item                               Before             After
================================== ================== ============
Top chains 0 to 3                  1,635 to 1,637     1,450
Top chains 4 to 19                 747 (all shard)    793 or 794
Scan shift, shard                  0 of 4             4 of 4
Scan shift, top                    0 of 20            20 of 20
Floorplan check, top               4 passed, 1 failed 5 passed
================================== ================== ============

Worst slack in ps of the placed top at SS with ideal clocks, from ``5_place_timing_*.txt``:

===== ============= ============= =========== ==========
Mode  Setup before  Setup after   Hold before Hold after
===== ============= ============= =========== ==========
func  +6.5          +6.5          14.2        14.2
shift +682.3        +682.3        14.2        14.2
mbist +6.5          +6.5          14.2        14.2
flow  -526.5        -526.5        14.2        14.2
===== ============= ============= =========== ==========

The flow-mode TNS moved from -53,390.7 to -53,387.4 ps, on ``scan_en`` and ``test_mode`` as before.

Both changed checks were run on a copy of the stitched top with three faults put in: a flop moved from the segment of chain 4 to that of chain 8, the shard inputs of chains 5 and 6 swapped, and the last top flop of chain 12 moved behind ``u_shard2``.

::

    fail: 4 chains of at most 1500 flops and 16 segments of 46 to 48 ahead of the shards hold every scan flop
      chain 5 ends at u_shard0/scan_in[2], not u_shard0/scan_in[1]
      u_shard2/scan_out[0] does not reach scan_out[12] alone
      the segments ahead of the shards hold 46 to 48 flops
    fail: chain 12: 794 flops (47 of the top, 747 in u_shard2), non-inverting overall
      1 top flops after u_shard2
    scan_chains_passing 17/20 (orchid_top, longest 1450 flops, limit 1500)

Not checked
-----------

- The top was placed against the shard views written before the shard was re-stitched, with the views left out of make's prerequisites (``orchid_top_views=``), so no shard stage ran. The shard's ports and views do not depend on the stitch. A clean build of the same commit with fresh views gave +6.6 ps in func and mbist, +684.5 ps in shift and 14.1 ps of hold, but -258 ns of flow-mode TNS, which has not been looked into.
- The shard's scan shift check ran on the routed shard and on its placement, both re-stitched with the fix, and the top's check read the routed shard's netlist.
- ``scan_out[0]`` to ``scan_out[3]`` now pass through two buffers in series, since ``buffer_ports`` adds its own behind the kept one.
- Hold on the scan links with a clock tree, and the 86 to 184 um first link of each top chain after routing.

Chains ordered by clock branch
==============================

The chains of both levels are ordered again after the clock tree, by the clock net of each flop, with lock-up latches on the links between branches that hold repair would otherwise pad.
Both levels were run through the clock-tree stage with and without the new step, on the same placement and 3 threads.

Cause
-----

The stitcher orders the flops by location before there is a tree, so the clock net changes on most links.
On the shard it changed on 1,503 of 2,630 links between flops, and on the top's four own chains on 4,842 of 5,796.
Where the capturing flop's clock comes later than the launching one's, the hold check at FF needs the difference back on the link.
A link between flops of one leaf had 21 ps of hold slack or more at the built shard tree, but a link between leaves fell below the 15 ps of hold margin from 5 to 10 ps of skew at FF on.

Fix
---

``flow/scan_order.tcl`` runs in the clock-tree stage once the tree is balanced and legalized, and before timing repair.

- Flops on one clock net (a leaf buffer or the net below a clock gate) form a group. The flops of the level's own chains are pooled, and the groups are taken along a serpentine of 10 um bands by their centre.
- At each step the next group is the first of the next four whose clock is later than the current one's by 5 ps at most, else the next in the serpentine. Within a group each flop is the nearest to the one before.
- The path is cut into chains of the lengths that the stitcher gave, at the group boundary nearest each cut that keeps the chain's length odd or even. No clock group is split between two chains, and every chain inverts as before. The top's segments keep their flops and are ordered along the line from their port to the shard pin.
- A ``DLLx1_ASAP7_75t_R`` lock-up latch goes on every link whose capturing clock is later than the launching one by more than the hold margin (15 ps) at SS or FF, and on every link from a segment into a shard. Arrivals are taken midway between early and late. The latch is transparent while its clock is low, stands at the launching flop and is clocked from its clock net. It does not invert, so every chain keeps its polarity.

The scan shift check now traces through the latches and fails on a latch that is open while its clock is high, on one clocked off the launching flop's net, and at the top on a segment flop that launches into a shard without a latch.

Figures
-------

The shard ran as ``make cts LEVEL=orchid_shard THREADS=3`` on its placement, and the top as the same stage's command (``flow/cts.tcl``, 3 threads) on a top placed against the views of the routed shard.
The flow was that of commit f0cc880 with a shard pin span of 3.0 to 55.0 um, and the new step was that of commit 32fee1f, named by ``scan_order_script`` in a copy of each level's settings.
Hold buffers are those that repair inserted in the clock-tree stage at FF with 15 ps of margin.
Links are the Manhattan distances between the centres of consecutive flops on the placement.

The step's summary in the logs:

::

    scan order: clock groups 1507 to 310, links over 15 ps 73 to 15, 15 lock-up latches, links 6205 to 7088 um, 0 buffers removed
    [INFO RSZ-0032] Inserted 616 hold buffers.

    scan order: clock groups 5509 to 1237, links over 15 ps 317 to 63, 79 lock-up latches, links 12759 to 21157 um, 13 buffers removed
    [INFO RSZ-0032] Inserted 1799 hold buffers.

=========================== ==================== ==================== ===================== =====================
Item                        Shard before         Shard after          Top before            Top after
=========================== ==================== ==================== ===================== =====================
Hold buffers                1,148                616                  6,721                 1,799
Endpoints repaired for hold 624                  257                  4,232                 938
Lock-up latches             0                    15                   0                     79
Own chains (flops)          659, 659, 659, 657   659, 661, 653, 661   1,450 each            1,452, 1,450, 1,446, 1,452
Scan links                  6,205 um             7,088 um             12,759 um             21,157 um
Setup after repair, SS      +4.6 ps              +4.0 ps              +1.7 ps               -0.2 ps
Scan shift                  4 of 4               4 of 4               --                    20 of 20
=========================== ==================== ==================== ===================== =====================

The top's 79 latches are 16 ahead of the shards and 63 between branches.
The top's 16 segments kept 46 or 47 flops each.

Counted in a session on each database, by the first cell that each hold buffer drives past other buffers, the buffers ending on ``SI`` went from 530 to 51 on the shard and from 5,596 to 871 on the top.
Those ending on ``D`` pins stayed (492 to 482 on the shard, 701 to 699 on the top), so most of what the shard still takes is on functional paths.

On the top the grouping nearly doubles the wire of the own chains, because flops of several leaves lie interleaved there and the stitcher's thin bands threaded them in a short path.
A global route of both top databases (``flow/global_route.tcl``, run on copies) came out at 261,297 um before and 258,419 um after, both with no overflow, with 390 and 113 hold buffers in its repair.

The same step with latches from 5 ps of skew on gave 27 latches and 603 hold buffers on the shard, and 135 latches and 1,696 hold buffers on the top.
A ``DLLx1`` has the area of three ``BUFx2_ASAP7_75t_R`` hold buffers (0.2187 against 0.0729 um2), and a link with more than 15 ps of skew took about three buffers, so the hold margin was kept as the threshold.
With the latches counted, the cells that hold costs went from 83.7 to 48.2 um2 on the shard and from 490.0 to 148.4 um2 on the top.
On the top, 847 of the remaining hold buffers stand between two flops on 655 links between leaves (1.3 a link), and none on a link within a leaf.

The check was run on copies of the shard's netlist with one latch changed (``--netlist``):

::

    removed:          fail: chain 0: 514 flops, 0 lock-up latches, non-inverting overall
                        scan_in[0] splits or ends after 514 flops (no scan input or scan_out)
    clocked from the capturing flop's net:
                        latch scan_lockup_0 is not clocked from the net of \u_state.fetch_participant_q[12]$_DFF_P_/CLK
    made a DHLx1:       latch scan_lockup_0 (DHLx1_ASAP7_75t_R) is open while its clock is high
    bypassed:           scan_chains_passing 4/4

A latch bypassed inside one level still shifts in the simulation, whose clocks are ideal. Such a link is left to hold timing.
On a copy of the top's netlist with the latch ahead of ``u_shard0/scan_in[0]`` bypassed, the check failed on that chain alone:

::

    fail: chain 4: 706 flops (47 of the top, 659 in u_shard0), 5 lock-up latches, non-inverting overall
      \g_lane[0].u_cmd_queue.output_q[113]$_DFF_P_ launches into u_shard0/scan_in[0] without a lock-up latch
    scan_chains_passing 19/20 (orchid_top, longest 1452 flops, limit 1500)

Routed shard
------------

The shard with its 15 latches was taken on to its final by ``make final LEVEL=orchid_shard THREADS=3`` at commit 32fee1f.
The ECO's detailed route stopped with DRT-1231 on ``u_sweep.index_q[1]``'s ``SE`` pin and the stage routed the database again, as it does for that error.
Timing of the final at SS and FF (``6_final_timing.txt``):

::

    func SS setup 37.0 ps (total 0.0) hold 35.4 ps (total 0.0)
    func FF setup 230.7 ps (total 0.0) hold 7.1 ps (total 0.0)
    shift SS setup 3067.6 ps (total 0.0) hold 35.4 ps (total 0.0)

Sign-off ran on a copy of the shard's configuration with this entry added:

::

    [[allow]]
    what = "latch"
    names = ["scan_lockup_*"]
    reason = "lock-up latches on scan links between clock branches, open while clk is low; with scan_en at 0 nothing reads them"

``structure``, ``equiv``, ``crossings``, ``slack``, ``clocks`` and ``gatesim`` passed, and ``structure`` noted 15 listed latches.
``electrical`` failed on two functional pins over the 0.32 ns slew limit at SS (``_25439_/C`` at 0.3296 ns and ``u_order.fetch_tag_q[8]`` ``D`` at 0.3245 ns), neither on a scan link.
The project's own configuration, without the entry, failed ``structure``:

::

    fail latch: 15 latches not listed under [[allow]] what = "latch": scan_lockup_0, scan_lockup_1, scan_lockup_10, scan_lockup_11, scan_lockup_12 and 10 more

The scan shift check passed on the final (``python3 checks/scan_shift.py orchid_shard``, 4 of 4, 15 latches).

Not checked
-----------

- The top with its latches was not routed or signed off, and the rest of the shard's sign-off (decks, power, IR) was not run on this build.
- The top was run against views of a shard without latches. The shard's latches change nothing at its ports.
- The latches are clock sinks, so they enter the clock check and the mean arrival of the port budgets with their falling-edge arrivals.
- Both levels were placed with the settings in force at f0cc880, and the step was named in a copy of the settings that was not committed.
- The top's setup at the clock-tree stage went from +1.7 to -0.2 ps at SS, and after global route from +5.0 to +0.9 ps. The path has not been looked into.
