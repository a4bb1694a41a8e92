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

Two decay multipliers
---------------------

From commit f0cc880 on, the shard has two decay multipliers and both levels are built again. Hold buffers are those that repair inserted at that stage.

============ ===== ====== ====== ===== ====== ======== ====== ============ ====================================
Level        Stage Setup  TNS    Hold  DRC    Overflow Area   Hold buffers Record
============ ===== ====== ====== ===== ====== ======== ====== ============ ====================================
orchid_shard place +26.8  0      13.8  --     --       --     --           Shard at two decay multipliers
orchid_shard cts   +20.3  0      15.0  --     --       --     1,149        Shard at two decay multipliers
orchid_shard grt   +19.6  0      15.0  --     0        --     42           Shard at two decay multipliers
orchid_shard route +11.2  0      9.2   0      0        --     --           Shard at two decay multipliers
orchid_shard final +29.1  0      13.1  0      0        9,080  59           Shard at two decay multipliers
orchid_top   place +25.5  0      12.4  --     --       --     --           Top floorplan with the channels kept for wires
orchid_top   cts   -67.7  -531.1 15.0  --     --       --     1,787        Top at two decay multipliers
orchid_top   grt   +16.8  0      15.1  --     0        --     43           Top at two decay multipliers
orchid_top   place +25.5  0      12.4  --     --       --     --           Top grid at the shard middles
orchid_top   cts   -1.0   -1.0   14.7  --     --       --     1,465        Top grid at the shard middles
orchid_top   grt   +20.4  0      15.0  --     0        --     54           Top grid at the shard middles
orchid_top   route +18.3  0      -8.9  0      0        --     --           Top grid at the shard middles
orchid_top   eco   +20.8  0      7.2   0      --       --     76           Top grid at the shard middles
orchid_top   final +44.5  0      7.2   0      0        --     --           Top grid at the shard middles
orchid_top   eco   +19.3  0      7.9   0      --       --     --           Release 1.0
orchid_top   final +45.1  0      7.4   0      0        --     --           Release 1.0
orchid_shard cts   +23.7  0      15.0  --     --       --     677          Clock gate copies, build 5250955
orchid_shard grt   +25.2  0      15.2  --     0        --     21           Clock gate copies, build 5250955
orchid_shard route +38.8  0      10.3  0      0        --     --           Clock gate copies, build 5250955
orchid_shard eco   +38.7  0      14.7  0      --       --     21           Clock gate copies, build 5250955
orchid_shard final +38.7  0      14.7  0      0        9,041  --           Clock gate copies, build 5250955
orchid_top   place +22.4  0      12.4  --     --       --     --           Clock gate copies, build 5250955
orchid_top   cts   -76.8  -305.1 14.9  --     --       --     1,384        Clock gate copies, build 5250955
orchid_top   grt   +12.3  0      15.0  --     0        --     50           Clock gate copies, build 5250955
orchid_top   route +5.6   0      0.8   0      0        --     --           Clock gate copies, build 5250955
orchid_top   eco   +14.8  0      7.8   0      --       --     63           Clock gate copies, build 5250955
orchid_top   eco   +15.8  0      7.8   --     --       --     --           Clock gate copies, build 5250955
orchid_top   eco   +10.7  0      9.5   0      --       --     --           Clock gate copies, build 5250955
orchid_top   final +35.6  0      9.5   --     --       --     --           Clock gate copies, build 5250955
orchid_top   cts   -11.3  -24.5  14.9  --     --       --     1,328        Own clock leaves, build f194b60
orchid_top   grt   +19.8  0      15.0  --     0        --     58           Own clock leaves, build f194b60
orchid_top   route +4.5   0      -0.1  0      0        --     --           Own clock leaves, build f194b60
orchid_top   eco   +14.5  0      14.7  0      --       --     76           Own clock leaves, build f194b60
orchid_top   eco   +17.1  0      13.3  --     --       --     --           Own clock leaves, build f194b60
orchid_top   eco   +13.3  0      14.7  0      --       --     --           Own clock leaves, build f194b60
orchid_top   final +39.3  0      14.7  0      --       75,993 --           Own clock leaves, build f194b60
orchid_top   cts   -11.3  -24.5  14.9  --     --       --     1,328        Trunk's spacing, build 151f76f
orchid_top   grt   +20.8  0      15.0  --     0        --     57           Trunk's spacing, build 151f76f
orchid_top   route +0.6   0      -1.2  0      0        --     --           Trunk's spacing, build 151f76f
orchid_top   eco   +14.4  0      13.9  0      --       --     81           Trunk's spacing, build 151f76f
orchid_top   eco   +17.1  0      12.5  --     --       --     --           Trunk's spacing, build 151f76f
orchid_top   eco   +15.6  0      14.0  0      --       --     --           Trunk's spacing, build 151f76f
orchid_top   final +40.6  0      14.0  0      --       75,994 --           Trunk's spacing, build 151f76f
orchid_top   eco   +15.2  0      14.0  0      --       --     --           Trunk's spacing, build 151f76f
orchid_top   cts   -189.6 -703.6 14.4  --     --       --     1,329        Capture fence, build 7638962
orchid_top   grt   +20.3  0      15.1  --     0        --     54           Capture fence, build 7638962
orchid_top   route +3.6   0      -0.5  0      0        --     --           Capture fence, build 7638962
orchid_top   eco   +14.7  0      14.5  0      --       --     55           Capture fence, build 7638962
orchid_top   eco   +18.2  0      11.8  --     --       --     --           Capture fence, build 7638962
orchid_top   eco   +13.7  0      14.5  0      --       --     --           Capture fence, build 7638962
orchid_shard final +28.3  0      14.7  0      --       --     --           RTL repairs, build 94ee9bc
orchid_shard cts   +21.3  0      15.0  --     --       --     575          RTL repairs, build 9f0db3c
orchid_shard grt   -5.3   -9.6   15.2  --     0        --     153          RTL repairs, build 9f0db3c
orchid_shard route -6.9   -12.8  13.0  0      --       --     --           RTL repairs, build 9f0db3c
orchid_shard final +30.8  0      14.7  0      --       9,015  14           RTL repairs, build 9f0db3c
orchid_top   cts   -53.2  -194.0 13.0  --     --       --     1,222        RTL repairs, build 9f0db3c
orchid_top   grt   +20.1  0      15.1  --     0        --     38           RTL repairs, build 9f0db3c
orchid_top   route +2.3   0      -1.3  0      --       --     --           RTL repairs, build 9f0db3c
orchid_top   eco   +20.4  0      14.6  0      --       --     58           RTL repairs, build 9f0db3c
orchid_top   eco   +21.6  0      14.9  0      --       --     --           RTL repairs, build 9f0db3c
orchid_top   eco   +21.7  0      14.7  0      --       --     --           RTL repairs, build 9f0db3c
orchid_top   final +45.9  0      14.7  0      --       --     --           RTL repairs, build 9f0db3c
orchid_top   cts   -105.8 -410.6 15.0  --     --       --     990          Bare gate copies, build 3ec173c
orchid_top   grt   +22.0  0      15.0  --     0        --     51           Bare gate copies, build 3ec173c
orchid_top   route -6.7   -6.7   5.3   3      --       --     --           Bare gate copies, build 3ec173c
orchid_top   eco   +18.3  0      14.2  0      --       --     96           Bare gate copies, build 3ec173c
orchid_top   eco   +17.9  0      14.2  --     --       --     --           Bare gate copies, build 3ec173c
orchid_top   eco   +19.3  0      14.1  0      --       --     --           Bare gate copies, build 3ec173c
orchid_top   eco   +18.6  0      13.8  6      --       --     --           Bare gate copies, build 3ec173c
orchid_top   final +44.7  0      13.8  --     --       --     --           Bare gate copies, build 3ec173c
orchid_top   cts   -98.2  -701.8 15.0  --     --       --     1,006        Trunk of default width, build ee27a1c
orchid_top   grt   +20.0  0      15.0  --     0        --     30           Trunk of default width, build ee27a1c
orchid_top   route +1.0   0      -3.9  0      --       --     --           Trunk of default width, build ee27a1c
orchid_top   eco   +17.4  0      14.1  0      --       --     84           Trunk of default width, build ee27a1c
orchid_top   eco   +22.0  0      13.0  --     --       --     --           Trunk of default width, build ee27a1c
orchid_top   eco   +17.3  0      13.9  0      --       --     --           Trunk of default width, build ee27a1c
orchid_top   final +42.7  0      13.9  0      --       --     --           Trunk of default width, build ee27a1c
orchid_shard cts   +21.3  0      14.9  --     --       --     575          Scan slew repair, build cc3357d
orchid_shard grt   +14.4  0      15.1  --     0        --     169          Scan slew repair, build cc3357d
orchid_shard route +6.3   0      12.8  0      --       --     --           Scan slew repair, build cc3357d
orchid_shard eco   +22.4  0      14.2  0      --       --     11           Scan slew repair, build cc3357d
orchid_shard final +22.6  0      14.2  0      --       9,015  --           Scan slew repair, build cc3357d
orchid_top   cts   -121.7 -1,437 15.0  --     --       --     1,088        Scan slew repair, build cc3357d
orchid_top   grt   +4.6   0      15.1  --     0        --     27           Scan slew repair, build cc3357d
orchid_top   route +0.0   0      1.2   0      --       --     --           Scan slew repair, build cc3357d
orchid_top   eco   +9.0   0      14.5  0      --       --     52           Scan slew repair, build cc3357d
orchid_top   eco   +17.9  0      9.9   --     --       --     --           Scan slew repair, build cc3357d
orchid_top   eco   +13.3  0      14.3  0      --       --     --           Scan slew repair, build cc3357d
orchid_top   final +38.0  0      14.3  0      --       --     --           Scan slew repair, build cc3357d
============ ===== ====== ====== ===== ====== ======== ====== ============ ====================================

The rows of build cc3357d are both levels laid out from synthesis on the layout inputs of commit cc3357d, whose tree stage repairs slew after the scan ordering, in a build folder that started empty, at twelve threads (run record 'Slew repair after the scan ordering'). The shard's ``eco`` row is its ECO; the top's three are the first ECO, the threshold-voltage round and the slew round. The ``final`` rows are the sign-off runs, both SIGNOFF PASS; their DRC figures are the deck's, and the shard's area its cells (3,397.5 um2) and macros.

The rows of build ee27a1c are the top laid out again from its tree stage on the placement of build 3ec173c, with the clock trunk at default width and a repeater halfway, at fourteen threads (run record 'A trunk of default width'). Its three ``eco`` rows are the first ECO, the threshold-voltage round and the slew round; no trunk round or via-end stage ran. The ``final`` row is its sign-off run, SIGNOFF PASS; its DRC figure is the deck's.

The rows of build 3ec173c are the top laid out again with its gate copies driving their registers, from its floorplan stage at twelve threads on the shard of build 9f0db3c (run record 'Gate copies without trees at the top'); its route row is timed in the first ECO's session; its four later rows are the threshold-voltage round (timed in the slew round's session), the slew round, the trunk round (whose six markers are Rect Only at two trunk wire ends, patched by the last stage of commit b642c56) and its sign-off run, which ended SIGNOFF FAIL on drc and levels, and on drc alone once both levels' GDS were streamed without timestamps. The rows of builds 94ee9bc and 9f0db3c come from ``make final`` at each level from an empty build folder on the mended RTL (run record 'RTL repairs after layout: long gaps, the update edge and the fail bits'). The shard's first build ran at eight threads and failed sign-off's clock slew alone; its row is that sign-off run. The second shard build ran from its tree stage at twelve threads, and the top at twelve on its views. The final rows are the sign-off runs, the shard's area its cells (3,396.7 um2) and macros; the top's three ``eco`` rows are the first ECO, the slew round and the trunk round.

From commit 547f73b on, the flow repairs the top's ingress inputs against a budget 25 ps longer than sign-off's, so its clock tree, global route, route and ECO rows of the top count that margin. The top's ECO of that build stopped with DRT-1231 in its incremental route and routed its database again from scratch, as in the build before. Its first final row is the flow's own report with the func constraints, which count the ingress budget as sign-off does. The last two rows are the slew round on the routed database (``flow/eco_slew.tcl``, commit d899227), which changed six cells, and its final.

The rows of build 5250955 come from ``make final`` at each level from an empty build folder at commit 5250955, eight threads (run record 'Clock gate copies, the shards' register latency and the top's channel stage'); the shard's final row is its sign-off run, and its area its cells (3,422.7 um2) and macros. The top's first ECO of that build stopped with DRT-1231 and routed its database again from scratch; its three ``eco`` rows are that first ECO after the new route, the flavour round (one cell) and the slew round (28 cells, 1,061 nets routed again, no DRT-1231), and its ``final`` row is the flow's own report of the final database.

The rows of build f194b60 come from ``make final LEVEL=orchid_top`` at commit f194b60, eight threads, on the shard and the top's placement of build 5250955, whose inputs did not change (run record 'Own clock leaves and the block-pin delay rule'). Its first ECO's incremental route ended clean, without DRT-1231; its three ``eco`` rows are that ECO, the flavour round, which changed no cell, and the slew round (32 cells, 1,285 nets routed again, no DRT-1231). Its ``final`` row is its sign-off run, which ended SIGNOFF FAIL on one routing item (13 M5 spacing markers beside the clock trunk); its DRC figure is the deck's, and its area the top's cells (4,256 um2), SRAM macros (1,404 um2) and the four shards' outlines (70,333 um2).

The rows of build 151f76f come from ``make final LEVEL=orchid_top`` at commit 151f76f, eight threads, in the build folder of build f194b60 (run record 'Clock leaves and the trunk's spacing'). Its three ``eco`` rows before the ``final`` row are the first ECO, the flavour round (no cell) and the slew round (26 cells); the ``final`` row is the sign-off run of that database, SIGNOFF FAIL on one M5 spacing marker beside the trunk; the last ``eco`` row is the first trunk round (commit f035b51), which routed the six nets near the trunk again and left all six within 72 nm of it.

The rows of build 7638962 come from ``make final LEVEL=orchid_top`` at six threads, with the tree stage of commit 442793b and the trunk round of commit 284376d, in a build folder of its own that holds copies of the shard and of the top's stages up to placement of build 5250955 (run record 'The trunk's spacing rule and the capture fence'). Its tree stage's setup reads -189.6 ps since the hold and port input buffers of the capture fence moved into the grown fence after the stage's setup repair; the global-route stage's repair brought it to +20.3 ps. Its three ``eco`` rows are the first ECO, the flavour round (one cell) and the slew round (24 cells).

The shard's final area of the earlier build is its cells (3,462 um2) and macros (5,618 um2) as sign-off counts them. The top's clock tree stage ordered the scan chains with 67 lock-up latches before its hold repair.

The last top placement row is that of commit 381a589, after the top's overflow scan flops moved into segments ahead of the shard chains (chains 0 to 3 at 1,450 flops). Its figures come from ``make place LEVEL=orchid_top`` in a clean checkout of that commit, and the pictures in doc/images come from the same build.

The first ``eco`` row of the top is the routed trial of the second ECO round, which stopped with DRT-1231 in its detailed route. The last row is the sign-off run on the final database of the round's first version, whose swapped cells' nets had no wires (10 open nets), so its timing is not a result. The second ``eco`` row is the round of commit 105b700, whose route of the swapped cells' 23 nets stopped with DRT-1231 too. The third is the full route along the kept guides of commit 3f39f6b, clean but with detoured nets. The next ``final`` row is the flow's own report of the final database of commit 207dd02, whose round swaps flavours only (clock skew for hold) and keeps every wire of the first ECO's full route. The next is that of commit 377c84d, whose round also slows three launching clock buffers (RVT). The last ``eco`` and ``final`` rows are the slew-round trial of commit b03aafa (its full route's extraction, then the flavour round's final), which is not in the flow.

Earlier figures of the four-multiplier build
--------------------------------------------

The first pass built both levels with four decay multipliers, up to the top's final of commit 377c84d.
The README's table of targets keeps only the latest figure of each target, and the earlier ones of that build are listed here, each with the run and commit that made it.
The layout figures of the two-multiplier build will be added to the table of runs above as its stages run.

.. list-table::
   :header-rows: 1
   :widths: 22 14 30 22 12

   * - Figure
     - Limit
     - Measured
     - Run
     - Commit
   * - Core clock, setup at SS, placed with ideal clocks
     - 0 ps
     - shard +2.5 ps, top +6.6 ps
     - ``make place`` at each level (placement_shard.rst, placement_top.rst)
     - 381a589
   * - Scan shift clock, setup, placed
     - 0 ps at 10 ns
     - shard +3,183 ps, top +684 ps
     - ``make place`` at each level
     - 381a589
   * - Core clock, setup at SS, shard sign-off
     - 0 ps
     - +0.35 ps
     - ``signoff run signoff/orchid_shard.toml`` (signoff_shard.rst)
     - 8147517
   * - Hold at FF, shard sign-off
     - 0 ps
     - +15.0 ps
     - the same run
     - 8147517
   * - Top, routed, before its ECO
     - 0 ps
     - setup +4.8 ps at SS, hold -22.6 ps at SS and -2.8 ps at FF, on the route's extraction
     - ``make route LEVEL=orchid_top`` (routing_top.rst)
     - 874898c
   * - Top, final, sign-off
     - 0 ps
     - setup -91.1 ps at SS, hold -23.0 ps at FF and -8.2 ps at TT
     - ``signoff run signoff/orchid_top.toml --only`` every check but the decks (signoff_top.rst)
     - c07ed9c
   * - Top, second ECO round, first version, sign-off
     - 0 ps
     - setup +21.1 ps at SS, hold -23.2 ps at FF and -8.4 ps at TT, 6 slew misses, on a database with 10 open nets
     - the same, on that round's final (eco_top_second.rst)
     - d679347 build, before the round's nets were routed again
   * - Top, second ECO round with flavour swaps only, sign-off
     - 0 ps
     - setup +13.3 ps at SS, hold -0.35 ps at FF on 1 endpoint and +14.2 ps at TT, 6 slew misses
     - ``signoff run signoff/orchid_top.toml --only`` every check but the decks and the record (eco_top_second.rst)
     - 207dd02
   * - Top, trial slew round, whole sign-off run
     - SIGNOFF PASS
     - setup +18.5 ps at SS, hold +6.7 ps at FF, 1 slew pin at 0.744 ns at every corner, not in the flow
     - ``signoff run signoff/orchid_top.toml`` in a separate work tree (eco_top_second.rst)
     - b03aafa
   * - Event rate, power virus
     - 1,000 cycles for 1,000 events
     - 1,000
     - ``signoff run --only bench``
     - d5a4db7
   * - Event rate, one shard, every event alerting
     - 2,000 cycles
     - 1,980
     - the same
     - d5a4db7
   * - Event rate, one key
     - the goal of the first lock, set for four multipliers
     - 2,961
     - the same
     - d5a4db7
   * - Alert latency
     - 18 edges
     - 17
     - the same
     - d5a4db7
   * - Shard utilization, placed
     - 52%
     - 52.0%
     - ``make check-targets``
     - 381a589
   * - Channels between shards, placed
     - at most 10 um
     - 7.97 um
     - the same
     - 381a589
   * - SLVT share of cells, placed
     - at most 35%
     - shard 24.0%, top 8.2%, whole chip 22.1%
     - the same
     - 381a589
   * - Clock skew, first routed shard alone
     - 100 ps through the hierarchy
     - 34.7 ps, top not measured
     - route_shard_first.rst
     - 5c38d17
   * - Clock insertion delay, first routed shard alone
     - 595 ps through the hierarchy (240 ps in the shard)
     - 288.5 ps at SS, top not measured
     - route_shard_first.rst
     - 5c38d17
   * - Clock skew and insertion through the hierarchy, final
     - 100 ps, 595 ps
     - 213.1 ps and 656.1 ps at SS, missed
     - ``python3 checks/clock_tree.py`` (signoff_top.rst)
     - c07ed9c
   * - Clock skew and insertion through the hierarchy, flavour swaps only
     - 100 ps, 595 ps
     - 245.8 ps and 642.5 ps at SS, missed
     - ``python3 checks/clock_tree.py`` (eco_top_second.rst)
     - 207dd02
   * - Flat timing, final
     - 0 ps
     - setup -120.9 ps at SS, hold -23.0 ps at FF
     - ``python3 checks/flat_timing.py`` (signoff_top.rst)
     - c07ed9c
   * - Flat timing, flavour swaps only
     - 0 ps
     - setup -21.9 ps at SS on the input path, hold -0.3 ps at FF
     - ``python3 checks/flat_timing.py`` (eco_top_second.rst)
     - 207dd02
   * - Static IR drop of the top's grid, own stand-in
     - 1.9% at virus power
     - VDD 5.50 mV, VSS 6.31 mV (1.00%), an estimate
     - ``make check-ir-top RUN=build/signoff/top_power``
     - c07ed9c build, d679347
   * - Scan chains, placed
     - at most 1,500 flops
     - shard 747, top 1,450 plus 46 or 47 ahead of each shard chain
     - ``make check-floorplan``, ``make check-scan``
     - 381a589
