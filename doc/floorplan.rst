Orchid-SLD floorplan
====================

Orchid-SLD is laid out in two levels. The shard, ``orchid_shard``, is hardened once and placed four times in the top, ``orchid_top``, two copies on each side of a central column that holds the top's own logic and the touch-table SRAMs.
Every outline below is derived from the placed design, so the figures move when the RTL does.
They were taken from the placement of the shard at ``DECAY_MULS = 4`` and of the top around its views.

Shard
-----

Outline
~~~~~~~

We size the shard from its placed cell and macro area at 52% utilization, with utilization counted as cells, taps and macros over the core.
The core is a 1.4:1 rectangle inset by four rows (1.08 um) on every side, so that the edge rails and their vias stay inside the die.

================================== ===============
Item                               Value
================================== ===============
Standard cells after placement     32,572 cells, 4,169 um2
Taps and endcaps                   2,795 cells, 82 um2
Macros (4 x 256x64, 2 x 256x128)   5,618 um2
Total                              9,869 um2
Core at 52%                        18,979 um2
Core, 3,026 sites by 430 rows      163.404 x 116.10 um
Die                                165.564 x 118.26 um (1.40:1)
Utilization as placed              52.0%
================================== ===============

The first estimate of 157 x 112 um was 58% full once placed, so the outline grew by 5% in each direction.

Macro columns
~~~~~~~~~~~~~

The master is the north-west copy, so the channel is to its south and the column to its east.
Macros hang from the north edge, away from the channel, in four columns from the outer (west) edge inward.
Every column is 84 um tall, or 84.1 um for a stack of two, which leaves a 32 um band on the channel side for the clock root and the connections between the strips.

.. list-table::
   :header-rows: 1

   * - Column
     - Macros
     - Orientation
     - Pins face
     - x (um)
     - Strip to its east
   * - order, outer
     - ``u_order_ram0``, ``u_order_ram1``
     - MY
     - east
     - 1.080
     - order logic, 20 um
   * - order, inner
     - ``u_order_ram2``, ``u_order_ram3``
     - R0
     - west
     - 37.800
     - none, back to back
   * - state, outer
     - ``u_state_ram0``
     - MY
     - east
     - 55.512
     - state datapath, 48 um
   * - state, inner
     - ``u_state_ram1``
     - R0
     - west
     - 120.204
     - port strip, 27.6 um

- The second order stack and the first keyed-state macro stand back to back, 1 um apart, so that no row is left between them. A row strip under 14 um beside a macro would get no tap.
- The fakeram pins are all on one vertical edge, on M4. Every macro is lowered until the centres of its pins lie on M4 tracks, since pins a quarter pitch off track could not be reached without breaking the rect-only and spacing rules. ``place_macro`` would also round to rows and push the top edge past the core, so the flow places them exactly.
- A 2 um halo around every macro has no rows.
- The two macros of a stack stand 0.096 um (two M4 pitches) apart. Abutted, the lowest pin of the upper macro lies within the 72 nm wide-metal spacing of the lower one's obstruction, which the router could not clear.
- The datapath strip carries the four decay multipliers and the 128-bit bypass. It fills its 48 um and spills into the channel band, while the order strip is half used and the port strip holds its FIFOs next to the ports.

Ports
~~~~~

All 206 signal ports are on M6 on the east edge, between 3 and 57 um from the south corner, which is the half next to the channel.
From south to north they run ``clk``, ``rst_n``, the command port, the alert port, BIST and then test.
Pins stand at least two M6 tracks apart.

Power grid
~~~~~~~~~~

===== =========================== ================= =========
Layer Use                         Width, pitch (um) Direction
===== =========================== ================= =========
M1    rails                       0.018, 0.54       follow pins
M2    rails                       0.018, 0.54       follow pins
M5    straps                      0.12, 5.4         vertical
M6    straps and supply pins      0.288, 5.4        horizontal
===== =========================== ================= =========

The fakeram supply bars are on M4 across each macro and are reached from the M5 straps.
Signals route on M2 to M6.

Top
---

Outline
~~~~~~~

The top follows from the shard outline of 156.546 x 112.32 um.
The two shards of each side stand 8 um apart across their channel, 4 um gaps separate them from the column, 7 um margins on the west and east edges hold the port fences and the port buffers, and a 14 um band of rows along the south edge serves test access.
The height follows from these. The column takes the width that makes the die 1.6 times as wide as it is high, rounded to whole sites.

.. list-table::
   :header-rows: 1

   * - Item
     - Sum (um)
     - Value (um)
   * - Height
     - 14 + 112.32 + 8 + 112.32 + 4
     - 250.64
   * - Width
     - 1.6 x 250.64, to a multiple of 0.054
     - 401.004
   * - Column
     - 401.004 - 2 x 7 - 2 x 156.546 - 2 x 4
     - 65.912
   * - Core
     - inset by 1.08 on every side
     - 398.844 x 248.48

The die is 1.600:1 and 100,508 um2, under the locked goal of 102,700 um2.
The Orchid-SLD architecture, section Floorplan, puts the column at about 76 um, which leaves no side margins.
With the margins the column is 65.9 um wide, and the top's own 18,182 cells (3,684 um2 after placement) fill 16% of the rows beside the shards and SRAMs.

Shard copies
~~~~~~~~~~~~

Each copy is mirrored from the master, so that its ports face the column next to its own channel.
``place_macro`` rounds each copy so that its M6 pins fall on the top's tracks, which moves it by less than 0.1 um.

========== ====== =========== ===================
Instance   Corner Orientation Lower left (um)
========== ====== =========== ===================
u_shard0   NW     R0          7.000, 134.336
u_shard1   SW     MX          7.000, 14.048
u_shard2   NE     MY          237.458, 134.336
u_shard3   SE     R180        237.458, 14.048
========== ====== =========== ===================

Both channels are 7.968 um wide, within the 10 um limit, and the shard halos leave rows on the middle 4 um of each.
The two touch SRAMs stand one over the other at the middle of the column, centred on the channel line, pins west towards parse (R0, lower left at 192.142, 130.320 and 192.142, 88.224).

Channels and fences
~~~~~~~~~~~~~~~~~~~

The channels are for wires. Each holds only the repeaters of the nets that cross it, and the registers at either end of a channel stand in fences.

============= ===================================================== ======== ====== =============================
Fence         Registers                                             Edge     Cells  Box (um)
============= ===================================================== ======== ====== =============================
capture       ``u_ingress`` capture stage and ``ready_q``           0        129    1.728 to 6.966, 116.37 to 143.91
channel_stage ``u_ingress`` channel stage                           1        252    163.566 to 173.502, 123.93 to 136.35
merge         ``u_alert_merge`` merge register                      15       66     227.502 to 237.438, 127.44 to 132.84
skid          ``u_egress`` skid buffer and its ready register       16       632    394.038 to 399.276, 103.14 to 157.14
============= ===================================================== ======== ====== =============================

- A fence takes the registers named in ``fences`` (flow/orchid_top.tcl) and the gates whose loads all end in that fence or on its ports, when each has a single input, an input from the fence itself, or only inputs from fences, ports and other such gates. The synchronous resets do not count as inputs here. The 125 inverters between the capture and channel stages thus stand at the column end, and the skid buffer's muxes and control at the east mouth, so only register outputs cross a channel.
- A mouth fence fills the side margin from the shards to 0.648 um (12 sites) short of the core edge, which is left to the port buffers. A column-end fence reaches 10 um from the shards over the gap into the column. Each is centred on its channel and as tall as its cells need at 50% of its free sites. Both kinds cover the rows that the shard halos leave at the channel ends.
- Inside a fence, registers follow the order of their pins along the edge, each followed by its own gates.
- Every fence is an exclusive region. OpenROAD's legalizer keeps a cell without a group out of every region, inclusive or exclusive, and the resizer adds its buffers to no group, so repair and clock buffers stand outside all fences. For the same reason the column is not a region, since a region there would push every repair buffer of the column out into the gaps and channels.
- After the clock tree stage's hold repair, the hold buffers and port input buffers that drive only a fence's registers, directly or through other buffers, join that fence, and a fence that they fill beyond its density grows about its centre by whole rows until the rows added hold them at a fill of 0.25 (flow/fence_buffers.tcl). The capture fence takes about 950 such buffers and grows from 27.5 um to 81 um of height along the west margin; without this the legalizer pushed about 210 ingress hold buffers and the port input buffers into the west channel's mouth. A lock-up latch that the scan order adds joins its launch register's fence, which kept two latches out of the channels. Buffers that later rounds add join no fence.
- A soft placement blockage covers each channel between the shards' ends. Global placement keeps out of it, and the legalizer, which ignores soft blockages, places the repeaters that repair puts on the crossing nets.
- Global placement charges every placement blockage to the area of each group's own region and then diverges (GPL-0302, GPL-0305) on fences this small. The fence cells are therefore placed by flow/regions_orchid_top.py after the scan swap and stay fixed through global placement, under a soft blockage of their own. flow/fences_orchid_top.py then joins each group to its region, frees the cells and removes the fence's blockage.
- Global placement treats a soft blockage as a density target and leaves a few cells in it and over the shards' edges, from where the legalizer would move them into the channel rows. flow/fences_orchid_top.py moves these to the column side of their channel or shard (230 cells).
- The placement stage's repair and legalization still left netlist cells in the channels and outside the column (13 cells at the placement of commit 547f73b, five netlist cells outside the column at that of commit d899227, among them the shards' reset register). flow/channels_orchid_top.tcl, run after the placement stage's own script, moves every netlist cell in a channel, every inserted cell there that is no buffer, and every unfenced netlist cell outside the column just inside the column, legalizes, takes away the buffers in a channel that served a moved cell's old place, and repairs those nets for slew and load. At the placement of commit ac4227a it moved five cells and removed eight buffers, and the floorplan check then found only crossing-net repeaters in both channels.
- The clock tree stage places its buffers, dummy loads and repair buffers after that. flow/tree_channels_orchid_top.py, run after the tree stage's own script, reads each cell in a channel as the floorplan check does (flow/channel_cells.py): a dummy load there goes, and every other cell that repeats no crossing net moves just inside the column and is legalized, in up to three rounds; a cell left in a channel stops the stage. In the build of the layout inputs of commit 9f0db3c, which lacked it, a dummy load in the west channel and the first tree buffer below a clock gate copy of the alert merge in the east channel failed the floorplan check from global route on.

Ports
~~~~~

- Ingress (``evt_valid``, ``evt_ready``, ``evt_data``) is on the west edge, alternating between M4 and M6, within 8 um of the middle of the west channel.
- Alerts (``alert_valid``, ``alert_ready``, ``alert_data``) are on the east edge in the same way, within 5 um of the east channel.
- Test access, scan, ``clk`` and ``rst_n`` are on M5 on the south edge, under the column.

Power grid
~~~~~~~~~~

The top repeats the shard's rails and M5 and M6 straps where it has rows, and adds M7 to M9.
M7 is the only layer that crosses a shard, north to south, and it meets the shard's M6 pins through a macro grid.

===== ============================ ================= ==========
Layer Use                          Width, pitch (um) Direction
===== ============================ ================= ==========
M7    VDD and VSS pairs            0.544, 10.974     vertical
M8    straps                       1.6, 6.25         horizontal
M9    bump straps and supply pins  1.6, 50 (3 sets)  vertical
===== ============================ ================= ==========

The M7 straps of the two rails stand in pairs 0.6 um apart, and one pair runs down the middle of each column of shards, where sign-off's analysis draws each shard copy's current (the middles of its M6 supply pins).
The pitch is the one nearest 10.8 um that repeats exactly between the two columns' middles, 21 pitches of 10.974 um, and ``flow/grid_orchid_top.tcl`` derives it from the shards' places.
M8 carries no signal at the top and runs every 6.25 um a rail.
With the former M7 at 10.8 um and M8 at 12.5 um, the top's drop at the copies was 14.3 mV against 11.97 mV, and with this grid it is 9.81 mV (run record 'Top grid at the shard middles').

We read the 50 um bump pitch as the spacing of each rail's bumps.
VDD bumps stand at (12.5 + 50i, 12.5 + 50j) um and VSS bumps at (37.5 + 50i, 37.5 + 50j) um.
Each bump is taken as a 16 um square pad, and three M9 straps of its own rail, 5 um apart, run under each column of pads, so a pad meets all three.
The M6 to M7 vias have a cut pitch of 0.34 by 0.08 um and the M8 to M9 vias 0.114 um, to keep the cuts as far apart as the deck asks.
The top's signals route on M2 to M7.

Checks of the top
~~~~~~~~~~~~~~~~~

Besides the checks below, ``make check-floorplan LEVEL=orchid_top`` holds the placed top to these, and fails on a miss:

- the die within 1.595 to 1.605:1 and 102,700 um2
- every register named for a fence inside its exclusive region
- every netlist cell outside the fences between the two pairs of shards
- in each channel only buffers and inverters that the flow inserted on nets running from one end of the channel to the other. A cell counts by the centre of its outline, and the log lists the channel's cells by kind (logic, repair, hold and clock buffer) and, for logic, by the module of the registers it feeds.
- the worst slew on those nets at SS with placement parasitics within the library's 320 ps

Shard views
-----------

The top reads the shard through an abstract and a timing model, both written from the placed shard.

- The abstract obstructs M1 to M6 over the whole core and keeps the signal and supply pins on M6, so only M7 and above cross a shard.
- The timing model is written once for each corner (SS, TT and FF), each in a session of its own, from a copy of the shard's SDC without ``set_driving_cell``.
- The placed shard has no clock tree, and its clock gates drive their registers bare, which would enter the model as 1.5 ns of insertion. The views are therefore written over a provisional tree of LVT buffers on M5 wire, built for the views alone, with 271 to 466 ps of insertion at SS. The clock tree stage will replace it.

Scan
----

Chains are stitched after global placement.
Each shard's 2,988 scan flops are taken along a serpentine of bands eight rows high and cut into four equal chains.
The top has 6,546 scan flops of its own, which do not fit four chains of 1,500.
Its chains 0 to 3 are filled to 1,450 along the same serpentine, which leaves a margin of 50 flops for changes of the RTL, and the other 746 go in short segments ahead of the 16 shard chains.

=============================== ====== ========= =========== ==========
Chains                          Number Top flops Shard flops Total
=============================== ====== ========= =========== ==========
shard, 0 to 3                   4      --        747         747
top, 0 to 3                     4      1,450     --          1,450
top, 4 to 13, through a shard   10     47        747         794
top, 14 to 19, through a shard  6      46        747         793
=============================== ====== ========= =========== ==========

- The four segments of a shard copy take the top flops nearest the line from their ``scan_in`` pins on the south edge to the copy's scan pins. They lie side by side along that line, each ordered from its port to the copy, and the copy's ``scan_out`` goes straight to its port.
- The column holds no scan flops in its lowest 83 um, so the first link of every top chain runs 86 to 184 um from its port. The 16 segments take 4,569 um of links in all, 218 to 461 um each. Those of the two south shards are the longest, because their line runs through that empty part of the column.
- Every link inverts, since the scan flop (SDFH) has only QN.
- The RTL ties ``scan_out[0]`` to ``scan_out[3]`` low at both levels, and synthesis puts a buffer behind each tie. The stitcher keeps that buffer and moves its input from the tie to the chain, so the port has a single driver.

Checks
------

``make check-floorplan`` and the CI slice hold the placed design to these targets and fail on a miss:

- utilization of the shard within 50 to 54%
- no cell within the macro halo
- macro columns in order, with their orientations, pin edges and the north edge, and the four shard copies in their corners with channels of at most 10 um
- every port on its edge, half and layer
- every scan flop on exactly one chain, chains 0 to 3 from ``scan_in`` to ``scan_out`` of one index within 1,500 flops, and in the top each chain ``4k+4+j`` through a segment of top flops into ``scan_in[j]`` of ``u_shard<k>`` and from its ``scan_out[j]`` straight to the port, with segments that differ by at most one flop. The trace passes buffers, inverters and the lock-up latches that the clock tree stage adds (``D`` to ``Q``), so the item also reads databases after the tree: on the top's global-route database of the build of commit f194b60 it passed, and on a copy of it with the output of ``scan_lockup_3`` disconnected it failed (chain 11 ends after 47 flops). Before that change the item failed on every database after the tree, since it stopped at the first latch.
- signal layers up to M6 in the shard and M7 in the top, and supply straps only on the layers of the tables above

The channel widths of the column gaps, the halo of the touch SRAMs and the placement density inside the column are not checked.
The top's database does not see inside a shard, so only the scan shift simulation checks the full length of a chain through a shard.
