Orchid-SLD interface
====================

Orchid-SLD takes one 128-bit market event per cycle on a valid/ready stream and returns 64-bit layering alerts on a second valid/ready stream.
This note gives what is seen at the ports and registers of the top, ``orchid_top``, and of the shard partition, ``orchid_shard``.
The arithmetic behind each alert is in the specification (Orchid-SLD specification, section Scoring arithmetic).

Every result is defined as if the events were processed one at a time in stream order.
Pipelining, hazards and bypasses never change a result.

Top ports
---------

All functional ports are synchronous to the rising edge of ``clk``.
Test access ports are synchronous to ``tck``.

=========== ===== === =====================================================
Port        Width Dir Function
=========== ===== === =====================================================
clk         1     in  core clock, 850 MHz
rst_n       1     in  core reset, active low, asserted asynchronously
evt_valid   1     in  event valid
evt_ready   1     out event ready, registered, low in reset
evt_data    128   in  event, layout below
alert_valid 1     out alert valid, low in reset
alert_ready 1     in  alert ready
alert_data  64    out alert, layout below
tck         1     in  test clock, 50 MHz, asynchronous to ``clk``
tms         1     in  test mode select
tdi         1     in  test data in
tdo         1     out test data out, changes on the falling edge of ``tck``
trst_n      1     in  test reset, active low, asynchronous
scan_en     1     in  scan shift enable
test_mode   1     in  scan test mode, 0 in functional operation
scan_in     20    in  scan chain inputs
scan_out    20    out scan chain outputs
=========== ===== === =====================================================

A transfer happens on a rising edge of ``clk`` where valid and ready are both 1.
The source may change ``evt_valid`` and ``evt_data`` in any cycle. Only their values at a transfer count.
``evt_ready`` does not depend on ``evt_valid`` in the same cycle.
``alert_valid`` and ``alert_data`` hold until the alert is taken.
The alert output pops on ``alert_ready`` directly, so the sink can stall and release it in any cycle without loss or repetition.

Event layout
------------

======= ==================================================================================
Bits    Field
======= ==================================================================================
127:125 type: 0 add, 1 cancel, 2 fill, 3 book-top update, 4 configuration, 5 to 7 reserved
124     side: 0 bid, 1 ask
123:115 instrument
114:99  participant
98:79   order reference
78:55   price in ticks
54:35   quantity
34:3    timestamp in microseconds
2:0     zero
======= ==================================================================================

A book-top update (type 3) carries the touch of one instrument in place of the order fields.

======= =========================
Bits    Field
======= =========================
127:125 3
123:115 instrument
114:91  best bid price in ticks
90:67   best ask price in ticks
66      best bid valid
65      best ask valid
34:3    timestamp in microseconds
======= =========================

A configuration packet (type 4) writes one 32-bit register.

======= ================
Bits    Field
======= ================
127:125 4
114:107 register address
106:75  register data
======= ================

Bits not listed for a type are ignored.
A reserved type (5 to 7) is accepted and discarded, and changes no state.
Timestamps count modulo 2^32. The gap from one timestamped event (types 0 to 3) to the next is the difference of their timestamps modulo 2^32, and the true gap must be less than 2^32 us.

Alert layout
------------

===== =============================================================================================================================
Bits  Field
===== =============================================================================================================================
63:48 participant of the event that raised the alert
47:39 instrument of that event
38    layered side: 0 bid, 1 ask
37    trigger: 0 a cancel on the layered side, 1 a fill on the other side
36:32 cancel exponent: index of the highest set bit of the layered side's cancel volume after the update (0 for a volume of 0 or 1)
31:0  timestamp of that event
===== =============================================================================================================================

An event raises at most one alert.
Alerts of events that map to one shard leave in stream order.
Alerts of different shards may leave in any order relative to each other, and the bench must not assume one.

Rates and latency
-----------------

The top accepts one event per cycle, and a shard takes one event every second cycle on distinct keys.
The shard is built with two decay multipliers (``DECAY_MULS = 2``), so a single key takes one event every sixth cycle.
Its issue stage holds an event whose entry matches one issued in the last five cycles, so events on one entry are processed at least six cycles apart.
With ``DECAY_MULS = 4`` the window is two cycles and a single key takes one event every third cycle.

Each rate below is measured with ``alert_ready`` held high, as the number of cycles, both ends counted, from the acceptance of the first to the acceptance of the thousandth event of a run.

=========================================================== ======================== =======================
Traffic                                                     Bench figure             1,000 events in at most
=========================================================== ======================== =======================
distinct keys spread evenly over the shards (power virus)   ``virus_kevent_cycles``  1,000 cycles
one shard, every event raising an alert                     ``shard_kevent_cycles``  2,000 cycles
one key                                                     ``hotkey_kevent_cycles`` 6,000 cycles
=========================================================== ======================== =======================

Without contention, an alert is first sampled on ``alert_valid`` at most 18 rising edges of ``clk`` after the edge that accepted its event.
The built shard takes all 18 (17 with ``DECAY_MULS = 4``).
A time tick and the sweeps that it owes are contention. Each owed sweep delays the events behind it by two cycles, and an event on the swept entry by the spacing of operations on one index, so the first event of a new time step on an idle block is first sampled at edge 20, or at edge 24 when the sweep is on its own entry. The first event after a gap of 512 steps or more waits behind 512 sweeps.

Configuration registers
-----------------------

Registers are written only by configuration packets, and take effect for every event after the packet in stream order.
A write to an address not listed is discarded.
Every register returns to its reset value on a core reset.

======= =============== ==== ========== ==================================================================
Address Name            Bits Reset      Function
======= =============== ==== ========== ==================================================================
0x00    HASH_SEED       31:0 0x00000000 seed of the key hash
0x01    WEIGHT_SHIFT    4:0  4          distance in ticks that halves an order's weight, as a power of two
0x02    HALF_LIFE_SHIFT 4:0  20         half-life of the volumes, 2^H us, clamped to 6 to 27
0x03    FILL_MIN        23:0 1          least fill volume on the other side for a layered side
0x04    CANCEL_RATIO    7:0  16         least ratio of cancel volume to that fill volume, in sixteenths
======= =============== ==== ========== ==================================================================

Bits above a register's width are ignored.
HALF_LIFE_SHIFT stores the written value, and the decay uses it clamped to the range 6 to 27.
Changing HASH_SEED moves keys to other entries, so the state of earlier events is no longer found.
A core reset is the expected way to start again after a seed change.

Requests that meet on one resource
----------------------------------

=============================================== =========================================================================
Requests                                        Outcome
=============================================== =========================================================================
Two events on one key, any spacing              processed in stream order
Two keys that share one entry (shard and index) behave as one key: the entry holds the sum of both keys' volumes
An add and a later cancel or fill on one slot   the later event sees the add
Two adds on one slot                            the second overwrites the first
A book-top update and a later add of its        the add is weighted against the new touch
instrument
A configuration packet and events around it     events before it use the old value, events after it the new one
Alerts from different shards in one cycle       leave in round-robin order, which is free at the interface
A sweep and an event on one entry               the sweep takes its place in stream order at the time step that caused it
=============================================== =========================================================================

Core reset
----------

``rst_n`` resets every ``clk`` register of the top and of each shard, the configuration registers and the MBIST engines, except the engines' fail bits.
Events in flight and alerts not yet taken are lost.

- ``evt_ready`` and ``alert_valid`` fall as soon as ``rst_n`` falls, before any clock edge. No handshake completes at or after the first rising edge with ``rst_n`` low.
- After ``rst_n`` rises, it is synchronized in two ``clk`` stages. The top and every shard then write zero to every word of every SRAM, in parallel, in 256 cycles.
- ``evt_ready`` rises once the clear is done and every shard has returned its command credits, within 270 cycles of the release (269 cycles in simulation). The first event accepted then is processed normally.
- The test access port is not reset by ``rst_n``. An engine that was running stops. The run bit of MBIST_CTRL is left as it was, and does not start the engines again. A run bit that rises while ``rst_n`` is low starts nothing, and one that rises after the release starts the engines. Within two cycles of the release either can happen. The fail bits keep their values.

Test reset
----------

``trst_n`` low, or ``tms`` high for five rising edges of ``tck``, puts the test access port in Test-Logic-Reset.
That selects IDCODE and clears MBIST_CTRL.
It has no other effect on functional traffic, and an MBIST run already started goes on to its end.

Test access port
----------------

The port follows the IEEE 1149.1 state machine with a 4-bit instruction register.
The instruction register captures 0b0101 in Capture-IR.
Its output is loaded on the falling edge of ``tck`` in Update-IR, and set to IDCODE on the falling edge in Test-Logic-Reset.

============ ==== ====== ===============================================
Instruction  Code Length Data register
============ ==== ====== ===============================================
IDCODE       0x1  32     0x1D5C0001, captured in Capture-DR
MBIST_CTRL   0x2  1      run bit, loaded on the falling edge in Update-DR
MBIST_STATUS 0x3  32     captured in Capture-DR, layout below
BYPASS       0xF  1      captures 0
============ ==== ====== ===============================================

Every other code selects BYPASS.
MBIST_CTRL captures its own run bit in Capture-DR, and is cleared on the falling edge of ``tck`` in Test-Logic-Reset.

MBIST_STATUS layout:

===== =======================================================================
Bits  Field
===== =======================================================================
0     done: every engine has finished since the last start; 0 before the first start and after a core reset
1     busy: some engine is running
3:2   fail of the top's touch-table macros 0 and 1
9:4   fail of ``u_shard0`` macros, bits 9:4 as the shard's ``bist_fail[5:0]``
15:10 fail of ``u_shard1``
21:16 fail of ``u_shard2``
27:22 fail of ``u_shard3``
31:28 zero
===== =======================================================================

A rising edge of the run bit, seen in the ``clk`` domain, starts every engine at once.
The run bit reaches the ``clk`` domain through a two-flop synchronizer.
``evt_ready`` is low from the fifth rising edge of ``clk`` after the falling edge of ``tck`` in Update-DR at the latest, so no event is accepted on a later edge.
While an engine runs, ``evt_ready`` is low and no shard issues.
After an engine has started, ``evt_ready`` stays low until the next core reset, because the test leaves the memories holding its patterns.
Events taken and alerts not yet taken when an engine starts are lost or wrong. The core reset that must follow discards them.

The fail bits read 0 while done reads 0.
Each engine sets its fail bits before its done rises, and they hold until the next start.
A core reset clears done but keeps the fail bits.
The port sees done fall up to three rising edges of ``tck`` later, and a read of done 1 in that time returns the fail bits of the finished test.

Shard ports
-----------

Every shard port is synchronous to ``clk``, and every port is registered inside the shard.

============ ===== === =================================================================
Port         Width Dir Function
============ ===== === =================================================================
clk          1     in  core clock
rst_n        1     in  synchronous reset, active low, from the top's reset register
cmd_valid    1     in  command valid, sent only against a credit
cmd_data     118   in  command, layout below
cmd_credit   1     out one pulse for each command slot freed
alert_valid  1     out alert valid, sent only against a credit
alert_data   64    out alert, layout as at the top
alert_credit 1     in  one pulse for each alert buffer entry freed in the top
bist_run     1     in  level, a rising edge starts the shard's engine
bist_done    1     out the engine has finished
bist_fail    6     out fail of macros 0 to 5 (order records 0 to 3, keyed state 0 and 1), unknown until the first start, kept through rst_n
scan_en      1     in  scan shift enable
test_mode    1     in  scan test mode
scan_in      4     in  scan chain inputs
scan_out     4     out scan chain outputs
============ ===== === =================================================================

Command layout:

======= =======================================================================
Bits    Field
======= =======================================================================
117:115 command: 0 add, 1 cancel, 2 fill, 4 configuration, 5 time tick
114     side (add, cancel, fill); clearing flag (time tick)
113:105 key index
104:85  order reference
84:77   weight (add); register address (configuration)
76:57   quantity
56:25   timestamp (add, cancel, fill, time tick); register data (configuration)
24:9    participant
8:0     instrument
======= =======================================================================

Fields that a command does not use are ignored.
The shard holds HALF_LIFE_SHIFT, FILL_MIN and CANCEL_RATIO at the top's addresses 0x02 to 0x04, and a write to any other address is discarded.

Credits
-------

The top keeps one command credit counter for each shard, reset to 0.
After its clear, a shard returns four command credits, one for each entry of its input FIFO, and then one for each command that leaves the FIFO.
The shard keeps one alert credit counter, reset to 0.
After its clear, the top returns eight alert credits, one for each entry of that shard's alert buffer, and then one for each alert that leaves the buffer.
The shard counts alert credits from the first cycle after its reset, during its clear as well.
A shard issues a command to its pipeline only while its alert credits exceed the number of commands in its pipeline that may still raise an alert.
