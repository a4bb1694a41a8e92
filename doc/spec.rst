Orchid-SLD specification
========================

Orchid-SLD flags layering, where a participant rests orders away from the touch on one side of the book and cancels them while fills arrive on the other side.
It takes one 128-bit event per cycle at 850 MHz and raises a 64-bit alert when the cancels of a participant on one instrument turn layered.
It is built in ASAP7 as a top level, ``orchid_top``, with four hardened copies (``u_shard0`` to ``u_shard3``) of one shard partition, ``orchid_shard``.

The top parses events, keeps the best bid and offer of 512 instruments, weights each new order by its distance from the touch, hashes each participant-instrument key to a shard and an entry, and merges the shards' alerts.
Each shard keeps 1,024 live-order records and 512 keyed-state entries, decays each entry by the time since its last update, adds the weighted quantity and scores the result.

Ports, field layouts and registers are in the Orchid-SLD interface note.
This document gives the arithmetic bit-exactly, the pipeline and its hazards, flow control, reset, test, and the floorplan, clock and power plan.
The reference model (``model/orchid_model.py``) implements every rule here and is the bench's oracle.

Processing order
----------------

Every result is defined by processing events one at a time in stream order.
The top handles book-top updates, configuration of its own registers and reserved types.
It sends every add, cancel and fill to the shard that its key hashes to, every configuration packet to all four shards, and a time tick to all four shards when the time step changes or a gap of nearly 2^32 us ends in the same step (section Time ticks and sweeps).

Scoring arithmetic
------------------

All values are unsigned unless stated.
``>>`` is a logical shift right, and ``min`` and ``max`` act on unsigned integers.

Key hash
~~~~~~~~

The key is ``k = {participant[15:0], instrument[8:0]}`` (25 bits).

- ``x = {7'b0, k} ^ HASH_SEED`` (32 bits)
- ``h = (x * 0x9E3779B1) mod 2^32``
- shard ``= h[31:30]``, key index ``= h[29:21]``

Two keys with the same shard and key index share one entry, and behave as one key.

Distance and weight
~~~~~~~~~~~~~~~~~~~

An add on side ``s`` at price ``p`` reads its instrument's touch entry (best bid ``B``, best ask ``A``, valid bits ``vB``, ``vA``).

- If the touch of side ``s`` is not valid, the weight is 0.
- Otherwise the distance is ``d = B - p`` for a bid and ``d = p - A`` for an ask, taken as a signed 25-bit difference. A negative distance is 0.
- ``k = d >> WEIGHT_SHIFT``. The weight is ``255 >> k`` for ``k < 8`` and 0 otherwise.

The weight is 8 bits and is stored with the order.
Cancels and fills carry weight 0 in the command, and the shard does not use it.

A book-top update writes the touch entry of its instrument: both prices and both valid bits, replacing the old entry.
After a core reset every touch entry is zero, with both valid bits clear.

Order records
~~~~~~~~~~~~~

An order's slot is ``order reference[9:0]`` and its tag is ``order reference[19:10]``.
A record holds valid, side, key index, weight, remaining quantity and tag.

- An add writes the record of its slot with valid 1, its side, key index, weight, quantity as the remaining quantity and its tag. It replaces whatever the slot held.
- A cancel or fill matches when the slot's record is valid and its tag, key index and side equal the event's.
- A matched cancel takes ``q = min(quantity, remaining)``, and the remaining quantity becomes ``remaining - q``. The record stays valid only while the remaining quantity is not 0.
- A matched fill changes the record in the same way.
- An unmatched cancel or fill leaves the record as it was.

Each event's volume change ``delta`` goes to one of the four volumes of its entry.

==================== ========================= =====================
Event                Volume                    ``delta``
==================== ========================= =====================
add                  none                      0
cancel, matched      cancel volume of its side ``(q * weight) >> 8``
cancel, unmatched    none                      0
fill, matched or not fill volume of its side   quantity of the event
==================== ========================= =====================

Keyed-state entry
~~~~~~~~~~~~~~~~~

An entry holds four 24-bit volumes and the 32-bit time of its last update.

====== ===========================
Bits   Field
====== ===========================
23:0   cancel volume, bid (``C0``)
47:24  cancel volume, ask (``C1``)
71:48  fill volume, bid (``F0``)
95:72  fill volume, ask (``F1``)
127:96 last-update time
====== ===========================

Decay
~~~~~

Every add, cancel, fill and sweep first decays its entry to its own time ``t``, then adds ``delta``, then stores ``t`` as the entry's time.
With ``u`` the stored time and ``H = min(max(HALF_LIFE_SHIFT, 6), 27)``:

- ``s = H - 6``. One table step is ``2^s`` us and a half-life is 64 steps.
- ``n_steps = ((t >> s) - (u >> s)) mod 2^(32-s)``.
- ``n = n_steps >> 6`` (whole half-lives) and ``i = n_steps mod 64``.
- For ``n >= 16`` every volume decays to 0. Otherwise each volume becomes ``(V * T[i]) >> (15 + n)``.

``T[i] = round(32768 * 2^(-i/64))`` for ``i`` from 0 to 63, with ``round`` to the nearest integer and halves up.
``T[0]`` is 32768, so events in the same step leave the volumes unchanged.
The step count comes from both timestamps truncated to a step, so time below one step carries into the next update, and a key that is updated more often than once a step still decays at the right rate.

After decay, ``V' = min(V_decayed + delta, 2^24 - 1)`` for the volume that the event changes.

Score
~~~~~

The layered condition of side ``a`` of an entry with volumes ``C`` and ``F`` is

``L_a = (F_b >= FILL_MIN) and (16 * C_a >= F_b * CANCEL_RATIO)``, with ``b = 1 - a``.

Cancel volume on side ``a`` is scored against fill volume on the other side.
An event can change only one condition: a cancel on side ``a`` changes ``L_a``, and a fill on side ``b`` changes ``L_a`` with ``a = 1 - b``.
The event raises an alert when that condition is false on the decayed volumes before its ``delta`` is added and true after.
Adds and sweeps never raise an alert.

Time ticks and sweeps
~~~~~~~~~~~~~~~~~~~~~

A stored time is only meaningful while the entry is less than ``2^32`` us old, and the 32-bit timestamp wraps every 71.6 minutes.
Each shard therefore sweeps its entries in the background, so that none is left unvisited for ``2^30`` us, and clears every entry after a gap of more than ``2^31`` us.

- The top keeps the step ``ts[31:21]`` and the offset ``ts[20:0]`` of the last timestamped event (types 0 to 3), and a flag that one was seen, all cleared by reset.
- Before dispatching a timestamped event, the top sends a time tick with the event's timestamp to all four shards, in stream order ahead of the event, when the event is the first after reset, when its step differs from the last one, or when its step equals the last one and its offset is below the last one. The true gap between timestamped events is below ``2^32`` us, so a lower offset in the same step can only follow a gap of nearly ``2^32`` us, and its tick carries the clearing flag (Orchid-SLD interface, section Shard ports).
- A shard that receives its first tick after reset records its step and sweeps nothing.
- On every later tick with timestamp ``T``, the shard takes the step difference ``D = (T[31:21] - last[31:21]) mod 2^11`` and records ``T[31:21]``.
- A tick with the clearing flag, or with ``D > 1024``, is a clearing tick. It sets the sweep count to 512, and each of these sweeps clears its entry.
- Any other tick adds ``min(D, 512)`` to the sweep count, saturating at 512, and each of its sweeps decays its entry.
- While the sweep count is not zero, the shard's next operation is a sweep of entry ``sweep_index`` at time ``T``, ahead of any later command. ``sweep_index`` is 0 after reset and increments modulo 512, and the count decrements. A burst of 512 leaves ``sweep_index`` where it was.

A decaying sweep is a null update: decay to ``T`` with ``delta`` 0, and store ``T``.
A clearing sweep sets the four volumes to zero and stores ``T``.
Neither changes an order record or raises an alert.

One entry is swept every ``2^21`` us of event time, so every entry is visited at least once every ``2^30`` us plus one step.
After a tick with ``D`` of 1024 or less, every entry is therefore less than ``2^32`` us old, and each sweep decays its entry by its true age.
A clearing tick follows a gap of more than ``2^31`` us, which is 16 half-lives at the largest HALF_LIFE_SHIFT (27), so every entry would decay to zero by its true age and is cleared instead.
These results hold for every gap that the interface allows between two timestamped events, which is anything below ``2^32`` us (Orchid-SLD interface, section Event layout).

Pipeline
--------

Stages are counted in rising edges of ``clk`` after the edge that accepts the event at the port.
The table is that of the built shard, with two decay multipliers (section Decay multipliers).

==== ============================================================ ==============================
Edge Register                                                     Place
==== ============================================================ ==============================
0    ingress capture                                              west channel mouth
1    channel stage                                                west channel, column end
2    ingress FIFO and parse                                       column
3    touch-table address                                          column, beside the touch SRAMs
4    touch data and distance                                      column
5    weight and key hash                                          column
6    command FIFO of the shard                                    column, facing that shard
7    shard input                                                  shard port strip
8    issue, order-record and keyed-state reads                    shard
9    SRAM data and state bypass                                   shard state datapath
10   elapsed time, decay factor, weighted quantity                shard
11   decay multiply of the cancel volumes, first half             shard
12   cancel volumes second half, fill volumes first half          shard
13   decay multiply of the fill volumes, second half              shard
14   weighted add and saturation, written to the SRAM at edge 15  shard
15   score and alert register                                     shard port strip
16   alert merge                                                  column
17   egress output register                                       east channel mouth
==== ============================================================ ==============================

The alert is on ``alert_valid`` after edge 17 and is first sampled at edge 18, which takes the whole 18-cycle limit.
No stage can be added on the event path, so a long path there must be fixed by placement or logic.
With four multipliers edge 13 falls away, every later stage comes one edge earlier, and the alert is first sampled at edge 17.
The key hash may start at edge 3, since participant and instrument are known after parse, and spread over edges 3 to 5.

Shard rate and hazards
~~~~~~~~~~~~~~~~~~~~~~

The keyed-state and order-record SRAMs are single-ported, and every operation reads and writes its entry once.
A shard therefore issues at most one operation every second cycle, and never in the cycle right after an issue.
The add result is written at edge 15 in a cycle without a read. With two multipliers it goes to the SRAM straight from the add result register, and with four through a one-entry write buffer loaded at edge 14.

Hazards are tracked on the 9-bit key index, which is the entry address.
With two multipliers the volumes are not forwarded, and an operation waits until the previous one on its index has its add result.

- Issue holds an operation whose index matches one issued in the last five cycles. The cycle right after an issue is never an issue cycle, and the index is compared with the operations in the stages from the SRAM data to the second multiply pass, which issued two to five cycles earlier. Operations on one index therefore issue at least six cycles apart.
- An operation issued exactly six cycles after the previous one on its index reads the SRAM before that write, so the SRAM-data stage takes the entry, time included, from the add result register. One issued later reads the written entry.

The hot-key loop runs from the keyed-state read at edge 8 to the add result at edge 14, so one key takes one operation every sixth cycle.

With four multipliers the volumes are forwarded, and the window is shorter.

- Issue holds an operation whose index matches one issued in the last two cycles, so operations on one index issue at least three cycles apart.
- The elapsed-time stage takes the stored time from the youngest in-flight operation on the same index, since that operation's own time becomes the stored time.
- The 96 volume bits are forwarded into the multiply input from the add result register (operations three cycles apart) or from the write buffer (four cycles apart).
- The SRAM-data stage bypasses from both for operations five or more cycles apart, until the write has reached the SRAM.

The hot-key loop then runs from edge 11 to edge 13, and one key takes one operation every third cycle.

Order records have the same read-after-write hazard on the 10-bit slot.
A cancel or fill right behind an add or another update of its slot must see the newer record, so the order stage forwards in-flight record writes by slot.
A book-top update writes the touch table as it leaves the ingress FIFO, at edge 3, which is before any later add reads it, so the touch table needs no forwarding.

Decay multipliers
~~~~~~~~~~~~~~~~~

``DECAY_MULS`` sets the number of 24 x 16 decay multipliers in a shard, 2 or 4, and the shard is built with 2.
With 4, each volume has its own multiplier.
With 2, the two cancel volumes and then the two fill volumes go through the multipliers in two passes, one cycle apart.
The parameter changes no result, only the timing below.

================================== ============== ==============
Item                               DECAY_MULS = 2 DECAY_MULS = 4
================================== ============== ==============
issue window on one index          5 cycles       2 cycles
spacing of operations on one index 6 cycles       3 cycles
alert latency, first sampled at    edge 18        edge 17
================================== ============== ==============

The bench's hot-key goal is 6,000 cycles for 1,000 events on one key (Orchid-SLD interface, section Rates and latency), which both values meet.
A shard still takes an operation every second cycle on distinct entries with either value.

Flow control
------------

Every long wire carries registered signals.

- ``evt_ready`` is registered. The 8-entry ingress FIFO lowers it while fewer than 4 entries are free, which covers the events in the capture and channel stages.
- Each shard has a 4-entry command FIFO in the top. Dispatch is in stream order, so an event waits while its shard's FIFO is full. A configuration packet or a time tick waits for space in all four, and enters all four in the same cycle.
- The shard boundary uses credits (Orchid-SLD interface, section Credits). Four command credits cover the five-cycle credit loop at one command every second cycle, and eight alert credits cover the ten-cycle alert credit loop.
- A shard issues only if its alert credits cover every operation in flight that may raise an alert.
- The merge takes the four alert buffers in round-robin order into a two-entry skid buffer at the east channel mouth. The skid buffer pops on ``alert_ready`` directly, and only its ready toward the merge is registered. A registered ``alert_ready`` would lose one alert at each stall and repeat one at each release.
- While any MBIST engine runs, ``evt_ready`` and shard issue are held low.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Entry
     - Address
   * - touch table
     - ``fakeram_256x64``
     - 2 in the top
     - bid 23:0, ask 47:24, bid valid 48, ask valid 49
     - instrument[7:0], instrument[8] picks the macro
   * - order records
     - ``fakeram_256x64``
     - 4 in each shard
     - tag 9:0, remaining 29:10, weight 37:30, key index 46:38, side 47, valid 48
     - slot[7:0], slot[9:8] picks the macro
   * - keyed state
     - ``fakeram_256x128``
     - 2 in each shard
     - as section Keyed-state entry
     - key index[7:0], key index[8] picks the macro

Bits above those listed are written as zero.
Every macro sits behind a wrapper (``sram_256x64``, ``sram_256x128``) that holds the BIST multiplexer and, in test mode, a read bypass from a register that captures the write data, so scan capture never sees the macro's output.
``ce_in`` is high only in a cycle that reads or writes, and read data is valid only in the cycle after the read.
The macro clocks are never gated.

The kit's simulation model of the fakeram ORs each write into the word.
RTL and netlist simulation use the project's own model of each macro (``tb/fakeram_256x64.sv``, ``tb/fakeram_256x128.sv``), with the same ports and read timing and writes that replace the word.

Reset
-----

``rst_n`` is asserted asynchronously and released through a two-flop synchronizer in the top.
A registered synchronous reset goes from there to the top logic and to every shard's ``rst_n``, one stage after the synchronizer.
``evt_ready`` and ``alert_valid`` are gated by the synchronizer's output, so they fall as soon as ``rst_n`` falls.
Scanned registers have synchronous reset only.

After reset the top and every shard write zero to all 256 words of each of their macros in parallel.
The keyed-state entry has no valid bit, so this clear is what makes power-up and an aborted MBIST run safe.
The shard returns its command credits after its clear, and the top returns alert credits and raises ``evt_ready`` after its own clear.

``trst_n`` resets only the test access port (Orchid-SLD interface, section Test reset).
The only crossings are from ``tck`` to ``clk`` and back, through two-flop synchronizers in the top.

Memory BIST
-----------

Each shard has one engine for its six SRAMs, and the top has one for its two touch SRAMs.
Every engine runs March C- on all its memories at once, at the core clock, through the wrappers' BIST port:

``up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)``

where 0 and 1 are the all-zero and all-one words.
A read that differs from the expected word sets the fail bit of its macro.
An engine starts only on a rising edge of its ``bist_run`` as seen in the ``clk`` domain, and the edge register resets to 1, so a run bit left high across a core reset starts nothing.
The top's run bit comes from MBIST_CTRL through a two-flop synchronizer, and done and busy go back to the ``tck`` domain through two-flop synchronizers.
The fail bits cross without a synchronizer. They are stable before done is seen, so they are read under done, and a core reset keeps them, so that they stay stable while the port still sees done.

Scan
----

There are four chains in each shard and four in the top, 20 at the top ports.
A chain holds at most 1,500 flops.
Chains 0 to 3 are the top's own.
Chains ``4k+4`` to ``4k+7`` pass through ``u_shard<k>`` after a short segment of top registers, because the top's scan flops do not fit four chains of 1,500.
The top's scan flops that chains 0 to 3 leave over are spread evenly over these 16 segments, and no top register follows a shard on its chain.
ASAP7's scan flop has only an inverting output, so the stitcher allows for inverting links.
Synchronizers and the test access port stay off the chains, and no chain ends on a synchronizer's first stage.
Clock gates are ICG cells behind the ``clock_gate`` wrapper, with the test enable on ``scan_en``.

Clocks and modes
----------------

===== ==== ========================== ===== =======
Clock Port func                       shift mbist
===== ==== ========================== ===== =======
clk   clk  1176 ps                    10 ns 1176 ps
tck   tck  20 ns, asynchronous to clk 20 ns 20 ns
===== ==== ========================== ===== =======

- ``func`` holds ``test_mode`` and ``scan_en`` at 0.
- ``shift`` holds ``test_mode`` at 1 and times ``scan_en`` as an input on the 10 ns clock, so the scan-enable tree is checked.
- ``mbist`` holds both at 0 and the BIST select of every SRAM wrapper at 1.

Uncertainty is 35 ps for setup and 8 ps for hold on every clock.
Corners are SS (0.63 V, 100 C) with maximum RC, and TT and FF with minimum RC, with 5% OCV early and late.
The fakeram macros have only a typical view, so their instances get a 10% derate and every figure that rests on them is an estimate.

Port budgets are taken from the mean clock arrival at the port registers.
Ingress inputs and ``evt_ready`` have 765 ps outside the block (65%), alerts and ``alert_ready`` 530 ps (45%), and test access 40% of the ``tck`` period.
The shard boundary is registered on both sides and its port budgets are the project's own, 60% of the period outside on inputs and outputs.

Floorplan
---------

The top is a 1.6:1 rectangle with two shards on each side of a central column.
The column holds parse, the touch table, weight, hash, dispatch, merge, configuration and MBIST, with the two touch SRAMs at its middle.
Shards are 1.4:1, with their ports on the edge facing the column, in the half next to the channel between the pair.

Shard
~~~~~

The outline follows from the placed cell and macro area at 52% utilization, and the die may be at most 18,100 um2.
The four-multiplier build was placed in 165.6 x 118.3 um (19,580 um2).
At two multipliers the outline comes from an estimate of that area: a core of 408 rows by 2,859 sites (154.386 x 110.16 um) in a die of 156.546 x 112.32 um (17,583 um2).
From the outer edge inward stand one order-record stack (two macros, pins inward), the order logic, the second stack facing it, the first keyed-state macro, the state datapath with the decay multipliers, the second keyed-state macro facing it, and last the port strip with the FIFOs and scoring.
Macros sit against the edge away from the channel.
A 28 um band on the channel side holds the clock root and the connections between the strips.
The master is laid out as the north-west copy, and the other copies are mirrored (south-west ``MX``, north-east ``MY``, south-east ``R180``).
Shard signals route on M2 to M6, with M1/M2 rails, M5/M6 straps and power pins on M6.

Top
~~~

The first estimate is about 400 x 250 um, and the die may be at most 102,700 um2.
The west pair (north-west over south-west) and the east pair have an 8 um channel between the shards of each pair, and the column of about 64 um lies between the pairs with 4 um gaps.
Ingress pins sit on M4 and M6 on the west edge, centred on the west channel, and the capture stage sits at the channel mouth.
Alert pins sit the same way on the east edge.
Test access, ``clk`` and ``rst_n`` are on the south edge, over a 14 um band of top rows.
Only M7 crosses a shard, north to south, so every east-west top signal runs in a channel on M2, M4 or M6.
The west channel carries 130 ingress signals and the east channel 66 alert signals, with their repeaters.
M8 and M9 carry the grid from VDD and VSS bumps at a 50 um pitch.

Clock and power budgets
-----------------------

- Insertion delay, nominal at SS: at most 240 ps inside a shard and 230 ps from the top's clock root to a shard's ``clk`` pin, plus about 40 ps of trunk from the south pin to the root. Top registers are balanced to the shard registers at about 510 ps, which is 536 ps with the 5% late derate, against the 595 ps limit.
- Skew: 30 ps inside a shard and 20 ps between the shards' pins and the top's registers. OCV below the common trunk adds about 43 ps, for about 93 ps against the 100 ps limit.
- Threshold voltage: RVT registers, LVT clock tree and logic, and SLVT only where a path needs it, at most 35% of cells.
- Static IR drop is 3% of 0.63 V at 1.25 times virus power, which is 2.4% at the virus power that the workload measures. The shard's own grid gets 0.5% (3.2 mV) and the top 1.9% (12.0 mV), from the bumps to the shard pins.
- SRAM power is 3 mW per ``fakeram_256x64`` and 5 mW per ``fakeram_256x128``. The fakeram Liberty gives each about 2.4 mW at 850 MHz, so sign-off adds 0.6 and 2.6 mW.
