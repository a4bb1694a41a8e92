Top placement around the shard views
====================================

The first top runs placed the column logic around four copies of the placed shard's views.
They settled how the views clock the shard and how setup is repaired after legalization.

Cause
-----

The first timing model of the shard was written from the placed shard, whose clock gates drive their registers bare.
The model took that as 1.5 ns of insertion, and the top, with ideal clocks, subtracted it from every output:

::

    pin("clk") ... timing_type : max_clock_tree_path ... values("1514.52795");
      0.0    0.0 ^ u_shard1/clk (orchid_shard)
  -1349.4 -1349.4 ^ u_shard1/alert_valid (orchid_shard)

Every path out of a shard started 1.35 ns early, so the 1,720 ps of slack on the alert paths meant nothing.

With the views fixed, one path was left short, from ``u_ingress.ready_q`` to ``evt_ready``:

::

     2    1.7   43.6   84.9   84.9 v u_ingress.ready_q$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_R)
   ...   (five BUFx4f repeaters along the west channel)
                             377.8   data arrival time
                             376.0   data required time
                              -1.8   slack (VIOLATED)

Global placement put the register at x = 225 um, next to the ingress FIFO that drives it, 225 um from its pin.
Repair had met the path at +9.6 ps, and legalizing its repeaters lost 11.4 ps.

Fix
---

- The views are written over a provisional clock tree of LVT buffers on M5 wire, built for the views alone (271 to 466 ps of insertion at SS). The clock tree stage will replace it.
- Fences at the channel mouths were tried for the ingress registers and left out, as below.
- Setup is now repaired once more after legalization, and the few cells it changes are legalized again. The shard gained 1.7 ps from the same step.

Figures
-------

========================================= ================ ========= ===========
Run                                       Fence            func WNS  HPWL (um)
========================================= ================ ========= ===========
views over the bare clock gates           none             +11.2     --
views over the provisional tree           none             -1.8      159,883
all 127 capture registers                 28 um of channel  --        --
the same                                  14 um of channel  --        --
valid and ready registers only            6 um of channel  +6.4      209,279
second repair after legalization          none             +6.5      --
========================================= ================ ========= ===========

- The 28 um fence stopped global placement on divergence (GPL-0307).
- The 14 um fence could not be legalized (DPL-0017 on ``u_ingress.capture_valid_q``). The shard halos leave rows on only about 4 um of the 8 um channel.
- The 6 um fence met timing, but it shut the capture registers out of the channel mouth and pushed them down the west margin, for 31% more wire. The placement without fences was kept.

A global route of the last placement, run only for this record, reported no overflow, with 6.8% of the M2 to M7 resources used and none of M7.
The column logic gathers around the touch SRAMs at about 40% density between 80 and 190 um from the south edge.

Not checked
-----------

- The top's scan chains hold 1,635 to 1,637 flops, above the limit of 1,500. The floorplan check fails on this.
- Hold, clock skew, routing and IR drop.
