Pin access errors in the top's ECO routes
=========================================

Every incremental detailed route of the top stopped with DRT-1231, in the four-multiplier build and again in the first ECO of the two-multiplier build (``make final LEVEL=orchid_top`` at commit 3d5d980), which then fell back to routing the whole database again:

::

    [INFO DRT-0199]   Number of violations = 666.
    [ERROR DRT-1231] Pin g_lane\[1\].u_alert_buffer.g_row\[5\].row_q\[32\]$_DFF_P_/SE does not have access point

Cause
-----

The database that the ECO saved just before its detailed route (``6_4_eco_placed``) was compared with the routed one (``6_3_route``).

- The failing flop (SDFHx1 at 195.426, 79.920 um) and every cell within 3 um of it are unchanged. The ECO destroyed only the wire of its D net. Its SE net, ``net6662``, kept its routed wire.
- The first route left that wire cut at x = 196.650 um, inside the SE pin's M2 bar, with no extension at the cut. The piece on the other side ends at the pin's preferred access point (196.641 um, from ``pin_access`` on the saved database).
- 196.650 um lies on a GCell line (570 nm grid), and it is the left edge of a routing worker in the router's third pass, whose workers are shifted by five GCells.
- In an incremental route the workers of a later pass take a net's pins from the ends of its kept wires. The worker that starts at the cut takes the SE pin as one of its terms and keeps only the access points inside its own box. The only one lies 9 nm outside, so the worker stops with DRT-1231.
- The third pass runs only where violations remain after the second, so whether a split wire fails depends on where the ECO's violations fall. That fits the history of failures on different pins.

A scan of the saved database for kept wires whose bare end lies on a GCell line inside a pin of their own net found exactly four nets, all on SDFH pins: ``_03604_`` (SI), ``net5761`` (D), ``net6662`` (SE) and ``net6920`` (SE). The power grid, blockages, legalization and the ECO's moves play no part.

Fix
---

``flow/split_pin_nets.tcl`` finds those nets (under 2 s on the top). The ECO should destroy their wires together with the changed cells' nets and their neighbours, before ``global_route -end_incremental``. On the saved database the scan found the four nets and none after their wires were destroyed.

Not checked
-----------

- The fix went into the ECO with commit c3ce05e (``unroute_changes`` in ``flow/eco_route.tcl``) and was first built with both levels at commit 5250955, below.
- A detailed route of the saved database with those four nets' wires destroyed (``detailed_route -droute_end_iter 3`` at 6 threads) went through the pass that had stopped, with 640 markers left after it, and was stopped in its fourth pass to free the machine. So the route got past the failing pin, but a whole incremental route with the fix has not been run to its end.

Build of commit 5250955
-----------------------

The shard's ECO routed 1,037 nets again, three of them from the pin-cut search, and its incremental route ended clean without DRT-1231.
The top's ECO routed 3,053 nets again, two of them from the search, and its incremental route stopped in its third pass, after 6,598 and 2,108 markers in the first two (about an hour in all):

::

    [ERROR DRT-1231] Pin g_lane\[0\].u_alert_buffer.g_row\[3\].row_q\[57\]$_DFF_P_/SE does not have access point

The flow then routed the ECO's database again from scratch (``flow/eco_reroute.tcl``).

The flop's SE net, ``net6761``, was read on the database that the ECO saved before its detailed route (``6_4_eco_placed``).
Its kept wire ends, at x = 172.710 um, on a GCell line that crosses the pin's M2 bar (171.715 to 172.733 um): an M2 stub 9 nm long and 18 nm wide that joins the via over the pin, and the M3 wire above it end there.
The search took a shape whose length is below its width as running upright, and so looked only at its top and bottom ends, which lie on no line.
It is the same cut as in the first finding, on a stub instead of a bar.

From commit 47dc776 on, the search looks at both ends of every shape in both directions.
On ``6_4_eco_placed`` it finds ``net6761`` and nothing else, where the search as built finds nothing.
On the routed databases (``6_3_route``) it finds three nets at the top, where the search as built finds two, and the same three in the shard.
The build of commit 5250955 predates it, and an incremental route with it had not been run then; it changes the hash of the ECO stages of both levels, so the next build routes their ECOs again.

In the top's build of commit f194b60 (run record 'Own clock leaves and the block-pin delay rule') the first ECO ran with it: the search found four nets, 2,744 nets were routed again, and the incremental route went from 6,097 markers after its first pass to none, without DRT-1231 (77 minutes at eight threads). The shard's ECO stage ran again with it and gave a database byte-identical to that of the build of commit 5250955.

