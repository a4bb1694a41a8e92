Runs
====

Setup and hold are the worst slacks in ps in func mode, setup at SS and hold at FF, with ideal clocks at placement, the built tree and estimated parasitics at the clock tree and global route, and extracted parasitics after routing. TNS is the total of setup.
Overflow is from a global route of the placed database, DRC is the router checker's marker count, and area counts cells and macros in um2 (for the top, the shards too).
A dash is a figure that was not taken.

============ ===== ====== ====== ===== ====== ======== ====== ====================================
Level        Stage Setup  TNS    Hold  DRC    Overflow Area   Record
============ ===== ====== ====== ===== ====== ======== ====== ====================================
orchid_shard place -161.6 -8,320 13.9  --     --       9,881  Shard placement on the first RTL
orchid_shard place -2.0   -3.8   --    --     --       --     Shard placement on the first RTL
orchid_shard place +0.8   0      13.8  --     0        9,869  Shard placement on the first RTL
orchid_shard place +2.5   0      13.8  --     --       9,869  Shard placement on the first RTL
orchid_top   place +11.2  0      14.6  --     --       83,570 Top placement around the shard views
orchid_top   place -1.8   -1.8   14.2  --     --       83,569 Top placement around the shard views
orchid_top   place +6.4   0      13.0  --     --       --     Top placement around the shard views
orchid_top   place +6.5   0      14.2  --     0        83,569 Top placement around the shard views
orchid_top   place +6.5   0      14.2  --     --       83,568 Top placement with rebalanced chains
orchid_shard route +1.7   0      14.5  20,810 --       10,028 First routed shard
orchid_top   place +6.6   0      14.1  --     --       83,569 Top placement with rebalanced chains
orchid_shard cts   +2.2   0      6.2   --     --       --     Shard clock tree
orchid_shard grt   +0.3   0      15.0  --     0        --     Shard routing
orchid_shard route +2.5   0      13.5  0      0        10,028 Shard routing
orchid_shard final +0.4   0      15.0  0      0        10,029 Shard sign-off
orchid_top   grt   +3.3   0      12.9  --     0        --     Top routing
orchid_top   route --     --     --    0      0        --     Top routing
orchid_top   cts   +7.5   0      10.7  --     --       --     Top routing
orchid_top   grt   +6.7   0      -39.5 --     0        --     Top routing
orchid_top   route +4.8   0      -2.8  0      0        --     Top routing
orchid_top   final -89.5  -89.5  -23.0 0      0        --     Top routing
orchid_top   eco   --     --     --    --     --       --     Top's second ECO round
orchid_top   final +21.1  0      -23.2 --     --       --     Top's second ECO round
orchid_top   eco   --     --     --    --     --       --     Top's second ECO round
orchid_top   eco   -7,541 -310k  -15.1 0      --       --     Top's second ECO round
orchid_top   final +14.9  0      -0.4  0      --       --     Top's second ECO round
orchid_top   final +11.6  0      +2.8  0      --       --     Top's second ECO round
orchid_top   eco   -115.1 -115.1 +6.7  0      0        --     Top's second ECO round
orchid_top   final +16.9  0      +6.7  0      --       --     Top's second ECO round
============ ===== ====== ====== ===== ====== ======== ====== ====================================

The last top placement row is that of commit 381a589, after the top's overflow scan flops moved into segments ahead of the shard chains (chains 0 to 3 at 1,450 flops). Its figures come from ``make place LEVEL=orchid_top`` in a clean checkout of that commit, and the pictures in doc/images come from the same build.

The first ``eco`` row of the top is the routed trial of the second ECO round, which stopped with DRT-1231 in its detailed route. The last row is the sign-off run on the final database of the round's first version, whose swapped cells' nets had no wires (10 open nets), so its timing is not a result. The second ``eco`` row is the round of commit 105b700, whose route of the swapped cells' 23 nets stopped with DRT-1231 too. The third is the full route along the kept guides of commit 3f39f6b, clean but with detoured nets. The next ``final`` row is the flow's own report of the final database of commit 207dd02, whose round swaps flavours only (clock skew for hold) and keeps every wire of the first ECO's full route. The next is that of commit 377c84d, whose round also slows three launching clock buffers (RVT). The last ``eco`` and ``final`` rows are the slew-round trial of commit b03aafa (its full route's extraction, then the flavour round's final), which is not in the flow.
