RTL repairs after layout: long gaps, the update edge and the fail bits
=====================================================================

Three faults of the RTL were found after both levels had been laid out and signed off.
Each is mended at its cause, each has a bench test that fails on the RTL of commit 659049b, and both levels were laid out again from synthesis.

Faults and mends
----------------

- Long gaps between events (commits bb4b59d and a629aa9). A gap of ``2^32 - d`` us that ends in the step where it began sent no tick, and the shard's step difference read 0, so old volumes survived 4,096 half-lives. A burst of sweeps after a gap of more than about ``3.2 x 10^9`` us decayed entries by a wrapped age. The top now keeps the offset of the last timestamped event and sends a tick, flagged in bit 114 of the command, when a timestamp falls below it within one step, and a shard clears the entries of a burst that follows a flagged tick or a step difference above 1024 (Orchid-SLD specification, section Time ticks and sweeps).
- The MBIST_CTRL update edge (commit fac26d1). The run bit, the instruction and the Test-Logic-Reset actions were loaded on the rising edge of ``tck`` that leaves Update-DR, Update-IR or Test-Logic-Reset, so a run bit written with ``tck`` then stopped low started nothing. They are now loaded on the falling edge in those states, as IEEE 1149.1 asks, and ``evt_ready`` is low from the fifth rising edge of ``clk`` after that edge at the latest (Orchid-SLD interface, section Test access port).
- Fail bits across a core reset (commit fec0736). A core reset cleared every engine's fail bits on the same edge as done, while the test access port still saw done through its synchronizer, so a capture could read done 1 with the fail bits cleared. The fail bits now hold through a core reset and are cleared by a start.

Bench tests
-----------

Each new test was run on the RTL of commit 659049b with the rest of the bench, in a worktree of its own (``signoff run signoff/orchid_top.toml --only lock,design,bench``), and failed there; the other nine runs passed:

===================== =========================================================================================================
Run                   Failing line on the RTL of commit 659049b
===================== =========================================================================================================
``ticks``             ``BENCH FAIL extra, repeated, wrong or out-of-order alert (test ticks, edge 7428)``, alert 077a14322b803038
``tap_reset``         ``BENCH FAIL MBIST_STATUS read done with fail bits 0000000 as a core reset began, 0f3cf3f before it``
``mbist``             ``BENCH FAIL evt_ready high 5 clk edges after the tck fall in Update-DR of MBIST_CTRL, with tck stopped``
===================== =========================================================================================================

- ``ticks`` holds case A (a gap of ``2^32 - 1`` us that ends in its own step), gaps of exactly 1024, 1025 and 2047 steps, a same-step gap whose offset lies between the last tick's and the last event's, and case B shortened to two jumps of 200 steps and a gap of ``3.6 x 10^9`` us at HALF_LIFE_SHIFT 27. The bench stops at its first failure, so the blocks after case A were judged on the old RTL against expected alerts from the model before the mend: that pairing passed, and the mended model differs from it on case A, the between-offsets gap, the 2047-step gap and case B.
- ``tap_reset`` now runs with ``+memory_fault``, under which bit 63 of word 0xA5 of every 256x64 model reads 0. Functional writes leave that bit at 0, so only the memory test sees it.
- ``mbist`` starts every memory test through an Update-DR after which ``tck`` stays low for about 80 ns.

Function checks on the mended RTL (commit 402dfdd, ``--only lock,design,bench,coverage,mutants``)::

    orchid_top    bench 16 of 16, lines 782 of 782, branches 433 of 433, mutants 29 of 30, control 20 of 20 (1 more proved equivalent)
    orchid_shard  bench 15 of 15, lines 459 of 459, branches 239 of 239, mutants 29 of 30, control 20 of 20 (1 more proved equivalent)
    figures: bench_virus_kevent_cycles=1000 bench_shard_kevent_cycles=1980 bench_hotkey_kevent_cycles=5902 bench_alert_latency_cycles=18 bench_reset_ready_cycles=270

The shard's survivor is the clearing-tick decode at exactly 1024 steps, and the top's is the tick taken as a configuration write (doc/checks.rst, section Mutants).
The twelve runs simulate in about 0.8 s together.

Synthesis
---------

Cell counts of ``make synth`` (``1_synth_stat.txt``):

================ ======================== ========================
Level            Commit 659049b           Commit 94ee9bc
================ ======================== ========================
``orchid_shard`` 23,826 cells, 8,465 um2  23,826 cells, 8,438 um2
``orchid_top``   16,608 cells, 4,353 um2  16,900 cells, 4,382 um2
================ ======================== ========================

Shard layout
------------

Every stage ran from an empty build folder (``make final LEVEL=orchid_shard``).

The first build (RTL of commit 94ee9bc, eight threads) met timing, setup +28.3 ps at SS and hold +14.7 ps at FF in sign-off, and every check but one passed (``signoff run signoff/orchid_shard.toml -j 3 --record``)::

    FAIL  clocks       12 of 15 items passed, 773 s
            fail slew/func/TT: 93.189 ps (at most 60), u_state.product_index_q[1]$_DFF_P_/CLK; 11 of 2650 pins over
    SIGNOFF FAIL orchid_shard (not signed off): 27 passed; failed: clocks

All 11 pins hang on ``u_state.u_gate_product.cell_copy2``, one of the eight copies of the product gate, which drives its registers without a tree below it.
Its group of 11 registers and one dummy load of the removed tree spread over 89 um (box width plus height), from ``u_state.product_index_q`` near x = 80 um to ``u_state.product_time_q[11]`` at x = 131 um, and the gate's output slew was 66.6 ps.
The next widest groups spanned 57, 55 and 49 um and stayed within the limit.
The halving of a gate's registers at the median stops at 16 registers, whatever their spread.

Commit 9f0db3c halves a shard group further while its box exceeds 50 um, and drops the tree builder's dummy loads from gates that drive their registers.
The second build ran from the tree stage at twelve threads:

- Tree stage: 76 gate copies (70 before), the product gate's 89 registers in 12 groups, 279 tree buffers and 15 dummy loads removed; the widest group spans 48.7 um. 575 hold buffers; SS setup +21.3 ps, FF hold +15.0 ps.
- Global route: 153 hold buffers; SS setup -5.3 ps (total -9.6 ps), FF hold +15.2 ps.
- Detailed route: no markers, 18 minutes; setup -6.9 ps at SS on its extraction.
- ECO: 6 cells resized for setup, 4 repair and 14 hold buffers; its incremental route ended with no markers; setup +32.3 ps at SS, hold +14.7 ps at FF in the final report.

Sign-off of the second build (``signoff run signoff/orchid_shard.toml -j 3 --record``, folder build/signoff/orchid_shard)::

    PASS  clocks       15 of 15 items passed, 978 s
    PASS  slack        54 of 54 items passed, 711 s
    PASS  drc          3 of 3 items passed, 1065 s
    SIGNOFF PASS orchid_shard: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

========================== ================= =================
Figure                     First build       Second build
========================== ================= =================
Setup at SS (func)         +28.3 ps          +30.8 ps
Hold at FF (func)          +14.7 ps          +14.7 ps
Clock slew (worst, TT)     93.2 ps, failed   51.2 ps
Clock skew, mean latency   not read          42.2 ps, 242.4 ps
Static IR drop             not read          3.03 mV (0.48%)
Power, virus workload      27.77 mW          27.81 mW
Cell area                  3,393 um2         3,397 um2
Wire length                170,108 um        170,131 um
========================== ================= =================

The deck ran on 39 of the die's 192 windows, as sign-off draws them.

.. image:: routing_shard_repairs.png

Top layout
----------

``make final LEVEL=orchid_top`` at twelve threads on the signed-off shard's views, every stage from synthesis (layout inputs of commit 9f0db3c; the top's steps act as at commit 7638962, since commit 9f0db3c changes only what the shard sets).

- Synthesis: 16,900 cells. Placement and the fences as before.
- Tree stage: 326 clock gate copies; the shards' registers at 396.9 to 405.0 ps against a target of 408.5 ps (a delay buffer at ``u_shard0/clk`` and ``u_shard1/clk`` taken off again), 87 balance buffers, 48 lock-up latches, 1,222 hold buffers; the capture fence took 833 buffers and grew to 93.15 to 167.13 um. After repair setup -53.2 ps at SS, hold +13.0 ps at FF.
- Global route: no overflow after five extra iterations, 38 hold buffers; setup +20.1 ps at SS, hold +15.1 ps at FF.
- Floorplan check on the global-route database (``flow/check_floorplan.py``): 8 of 10 items pass. The channels hold 296 cells (west) and 180 (east), all repeaters of crossing nets but two tree cells, which the tree stage places after the placement stage has cleared the channels::

      fail: every unfenced netlist cell in the column (1 outside)
        clkbuf_0_u_alert_merge.merge_clk_copy3 outside the column
      fail: channels hold only repeaters of the nets that cross them
        W channel: clkload3 (clock buffer, other net)
        E channel: clkbuf_0_u_alert_merge.merge_clk_copy3 (logic, top)

- Detailed route: no markers, 48 minutes; setup +2.3 ps at SS and hold -1.3 ps at FF on its extraction.
- First ECO: 73 new or resized cells (58 hold buffers), 2,231 nets routed again, three from the pin-cut search; markers 5,276, 2,049, then 3, 3 and 0 over the router's passes, about 55 minutes; after it setup +20.4 ps at SS, hold +14.6 ps at FF.
- Flavour round: no cell changed flavour; setup +22.2 ps, hold +14.6 ps.
- Slew round: 124 pins within 10% of the slew limit, 15 buffers in 8 nets (16 new or resized cells), 598 nets routed again, one from the pin-cut search; markers 2,153, 1,207, 3, 1, 1 and 0 over the router's passes, about 38 minutes; after it setup +21.6 ps at SS, hold +14.9 ps at FF.
- Floorplan check on the slew round's database: the same 8 of 10 items, with the same two tree cells in the channels; west 407 repeated nets (worst slew 123.1 ps), east 588 (246.8 ps).
- Trunk round: five nets within 72 nm of the trunk (``_05664_``, ``_06413_``, ``_12572_``, ``_12746_``, ``net6412``); the trunk was routed again around them, with one net whose wire was cut inside its own pin: markers 959 over the first three passes, then 0, about 36 minutes, without DRT-1231; after it setup +21.7 ps at SS, hold +14.7 ps at FF. Its own search afterwards found four nets within 72 nm (``_12563_``, ``_12746_``, ``net6412`` and the trunk's root net ``clk_root``).
- Final stage (``6_final_timing*.txt``): func setup +45.5 ps at SS and hold +14.7 ps at FF, shift setup +463.9 ps at SS, mbist as func. The whole top build took 210 minutes at twelve threads.

.. image:: routing_top_repairs.png

Sign-off of the top (``signoff run signoff/orchid_top.toml -j 13 --record``, folder build/signoff/orchid_top)::

    PASS  slack        63 of 63 items passed, 334 s
    PASS  clocks       24 of 24 items passed, 430 s
    PASS  routing      6 of 6 items passed, 580 s
    PASS  drc          3 of 3 items passed, 1088 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS orchid_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

========================== ==================================
Figure                     Top, mended RTL
========================== ==================================
Setup at SS (func)         +45.9 ps
Hold at FF, TT (func)      +14.7 ps, +25.7 ps
Shift setup at SS          +463.9 ps
Clock slew (worst)         33.1 ps
Clock skew, latency        72.3 ps, 355.1 ps (sign-off's clocks figures)
Static IR drop             9.80 mV (1.56%)
Power, virus workload      124.03 mW with the four copies
Cells after synthesis      16,894 in sign-off's count
Router and deck markers    0 and 0
========================== ==================================

The routing check found no marker beside the trunk, although the trunk round's own search had found four nets within 72 nm after its route; that search counts corners and line ends, which the spacing table may not.
The scan shift check (``python3 checks/scan_shift.py orchid_top``) passes all 20 chains: 1,444 to 1,458 flops in chains 0 to 3, 17,113 scan flops and 104 lock-up latches in all.
The floorplan check on the trunk round's database (the last before fill) fails the same two items as at global route, with the same two tree cells in the channels.

Project checks on the sign-off runs of both levels:

- ``python3 checks/flat_timing.py``: setup +35.4 ps at SS and hold +14.7 ps at FF in func and mbist, shift +690.4 ps; no failing endpoint.
- ``python3 checks/clock_tree.py``: insertion 423.2 ps (limit 595 ps), skew 147.6 ps (limit 100 ps, missed), on the pair ``u_event_pipe.stage4_tick_q`` to the clock pin of ``g_lane[1].u_cmd_queue.u_output_gate.cell_copy7``; registers of the top 303.6 to 423.2 ps, of the shards 307.7 to 406.9 ps, SRAM clocks 303.8 to 394.0 ps.
- ``openroad -python -exit -no_splash checks/targets.py``: shard utilization 53.4%, SLVT 23.0% in the shard, 7.9% at the top and 20.4% over the chip's 127,166 cells, channels 7.97 um.
- ``python3 checks/ir_levels.py``: 14.50 mV on VDD (``u_shard0``) and 15.58 mV on VSS (``u_shard3``) at 1.25 times virus power, limit 18.9 mV.
- ``python3 checks/ir_map.py`` on both runs: SRAM power 3.018 mW and 5.023 mW at least; top hot spots 9.80 mV on VDD and 9.43 mV on VSS.
- ``python3 checks/virus.py``: 1,000 cycles for 1,000 events, 124.03 mW (top 12.81 mW and four shards of 27.81 mW), an estimate since the SRAM power rests on the typical-only views.

The clock skew is the one miss; its pair now starts at the tick register that the long-gap mend feeds, and ends, as before, at a top clock gate copy that keeps the tree builder's levels below it.
`make signoff` from a clean checkout was not run; these runs were made by hand on the same build folder.
