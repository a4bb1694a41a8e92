Top placement with rebalanced chains
====================================

We re-stitched both levels to fix two faults in the scan chains, and placed the top again with chains that fit the limit.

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
