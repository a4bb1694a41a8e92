Shard clock tree
================

The first clock trees of the shard were built on the placed shard with LVT buffers (BUFx4, BUFx8 and BUFx12) and the clock wire estimated on M5.
They settled how the SRAM clocks join the tree and how the branches are balanced.
The figures in this record were taken at placement, before routing, and rest on the fakeram's typical-only timing.

Cause
-----

The tree builder put the six SRAMs on a macro tree of their own, together with the six clock gates of the state datapath.
Taken off the clock before the tree and hung on the nearest register leaf after it, the SRAMs loaded leaves that lay up to 88 um away:

::

    14   96.9  157.6   90.0  345.5 ^ clkbuf_leaf_42_clk_regs/Y (BUFx8_ASAP7_75t_L)
               299.7  127.9  473.3 ^ u_state_ram0.u_macro/clk (fakeram_256x128)

Three SRAMs shared that one leaf, and its eleven registers came out 40 ps late with it.

The registers themselves spread from 270 to 343 ps at SS.
Two causes stood out in the arrivals by branch:

- With obstruction avoidance, the H-tree legs around the SRAM columns were rerouted along the macro edges. The leaves of the order strip, between the order columns, came out 30 to 40 ps after those of the datapath.
- The gated trees were balanced against the register tree by delay buffers at the root, which left each gated tree 10 to 26 ps early on average, and one branch of the multiplier tree 20 ps early within it.

Resizing the leaf buffers did not close the spread: after six rounds it had grown, since every upsized leaf slowed its neighbours.

Fix
---

- The SRAM clocks come off the clock before the tree and go onto a branch of their own after it: one BUFx12 at the middle of the six SRAM clock pins, hung four levels above the register leaf nearest that middle, drives a BUFx8 at each pin.
- The tree is built without obstruction avoidance. Buffers that land on a macro are legalized off it, no further than with avoidance (15.9 um).
- A balancing step walks down the tree from the root and puts BUFx2 delay buffers (about 18 ps each) in front of every branch whose registers are early on average by more than half a buffer, toward the 90th percentile of the arrivals, unless the branch's latest register would pass that target by more than 5 ps.

Figures
-------

Arrivals are the late arrivals at the register and SRAM clock pins at SS, estimated at placement, and hold buffers are those that repair inserted after the tree, for 15 ps of margin at FF.

========================================== ================= ============
Run                                        Clock pins (ps)   Hold buffers
========================================== ================= ============
SRAMs on the nearest register leaf         270 to 473        about 1,700
SRAM branch, no balancing                  269 to 349        1,697
SRAM branch and balancing                  289 to 365        1,459
the same on the final floorplan            286 to 362        1,529
========================================== ================= ============

Sign-off read the routed trees as follows (clock pins of the registers, extracted, at SS):

================================== =========== ======== ============= ===========
Routed shard                       Mean (ps)   Skew     Port skew     Clock slew
================================== =========== ======== ============= ===========
first, stacks abutted              288.5       34.7     18.2          39.8 (TT)
final, stacks apart                285.6       58.1     41.2          43.6 (TT)
================================== =========== ======== ============= ===========

The port registers stay within the 58.8 ps that sign-off allows (5% of the period), but the balancing held the spread no better than the tree builder's own from one placement to the next.

Not checked
-----------

- The latency at SS is about 286 ps from the clock port, including the port's driving cell (about 50 ps), against the plan's 240 ps inside the shard, and the skew of the final shard is 58 ps against 30. The top has to absorb the difference.
- The spread is estimated with the SRAMs' typical view, and the balancing was judged at SS only. FF follows it without a check of its own.
