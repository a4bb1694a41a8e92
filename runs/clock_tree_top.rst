Top clock tree
==============

The top's clock tree drives its own 6,550 registers, most of them behind 63 clock gates, the two touch SRAMs and the clock pins of the four shards.
The shards' registers lie behind their pins by the insertion delay of the shard's slow view (202 to 261 ps at SS from its ``min_clock_tree_path`` and ``max_clock_tree_path`` of a rising edge), and the balancing step counts them at the midpoint, 231 ps.
The first top trees settled how the shards are balanced against the top's registers and how far hold repair may go.
Arrivals below are late arrivals at SS, estimated at placement.

Cause
-----

The first tree stopped in hold repair:

::

    [INFO RSZ-0046] Found 5330 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 5435 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Three faults lay in the balancing step, which the shard had not shown:

- Each branch was judged after its neighbours of the same level had changed, when the new nets had no parasitics yet. The branch of 6,279 registers under the clock gates read 458 ps on average (its registers were at 550 to 650 ps) and took seven delay buffers too many.
- The target was taken over every register, those of ``tck`` too, and a falling-edge flop of the TAP read 10.2 ns.
- Delay in front of a branch also moved the shard pins below it. With ``-no_insertion_delay`` the shards' registers came out at 636 to 656 ps against a target of 557.

With those fixed, the tree still needed more hold buffers than repair allows (4,426 endpoints, RSZ-0060 again at 5,455).
The worst paths were at the input ports and on the scan links between clock branches:

::

     102.9  102.9 ^ clk (in)
      59.0  161.8 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
    ...
       0.4  530.4 ^ u_ingress.g_row[1].row_q[27]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
       0.0  530.4 v input external delay
       0.0  552.3 v u_ingress.capture_event_q[30]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
     ...
       0.5  620.6 ^ u_ingress.capture_event_q[30]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                   -82.2   slack (VIOLATED)

The reference register of the port budgets and the capture register share only the clock pin, so the 5% derates of two 550 ps branches meet in full.
The pin itself took 100 to 145 ps, since its own driver drives the trunk to a root over 100 um away.

Fix
---

- The balancing step judges every branch of a level before it changes any, and takes its target from the registers of ``clk`` alone.
- The tree builder keeps its own insertion delay for the shards. Their pins are left out of the branch figures, and each gets a chain of BUFx2 at its pin that grows in rounds, each taking two thirds of what is left, until the shard's registers are within half a buffer of the target.
- A BUFx16f stands at the top's clock pin and drives the trunk (``clock_port_buffer`` in the top's settings).
- Hold repair may use up to 40% of the instances as buffers.

Figures
-------

========================================= ================ ================ ============ =========
Run                                       Top registers    Shard registers  Hold buffers Hold, FF
========================================= ================ ================ ============ =========
stock tree, first balancing               146 to 10,192    --               5,435        stopped
without the tree's insertion delay        384 to 594       636 to 656       --           --
stock tree, balancing by level            546 to 658       630 to 633       --           --
the same, shard views of the final shard  574 to 638       603 to 607       5,455        stopped
clock pin buffered, 40% of buffers        549 to 613       578 to 582       7,432        +15.0
the same in the flow                      552 to 615       580 to 597       7,474        +11.0
========================================= ================ ================ ============ =========

Not checked
-----------

- The top's registers reach about 590 ps at SS with the late derate, against the 595 ps limit for insertion through the hierarchy. The flat clock check has not been run.
- 7,474 hold buffers are 0.6% of the area but a third of the top's own cells, and most of them sit on scan links. Restitching the chains by clock branch would save most of them.
