Synthesis and the number of decay multipliers
=============================================

The shard's only sizing parameter, ``DECAY_MULS``, sets how many 24 x 16 decay multipliers each shard has.
The shard was synthesized at 2 and at 4 with the flow's own script (``make synth LEVEL=orchid_shard``, ``DECAY_MULS=2`` on the command line for the trial), and the bench was simulated on a copy of the RTL with the default changed to 2.

Figures
-------

=========================== ============ ============ ==============
Figure                      DECAY_MULS 4 DECAY_MULS 2 Limit
=========================== ============ ============ ==============
Shard cells after synthesis 31,514       23,826       planned 24,000
Shard flops                 2,988        2,634
Hot-key run, 1,000 events   2,961        5,902        6,000 cycles
Alert latency               17           18           18 edges
=========================== ============ ============ ==============

The top's own logic is 16,608 cells at synthesis, with the shards as blocks.
Each multiplier costs about 2,000 cells, so 2 comes nearest the planned 24,000 cells.

Choice
------

The shard is built with ``DECAY_MULS = 2`` since commit f0cc880, after RTL freeze.
The first pass kept 4, only because the hot-key goal of the first lock was set for four multipliers, and it built and routed both levels that way.
The review after the first full pass (Plan review, rows C2 and C12) changed this.
The plan sets the sizing parameter nearest the planned 24,000 cells, which is 2 (23,826 cells against 31,514 at 4), and the requirements allow a single key every sixth cycle at two multipliers.
The locked hot-key goal is now 6,000 cycles for 1,000 events.

With 2, the cancel volumes and then the fill volumes share the two multipliers in two passes.
Issue holds an event whose index matches one issued in the last five cycles, so events on one key are six cycles apart, and the alert latency grows by one cycle to 18 edges.
That is the whole budget, so no stage may be added on the event path.

Function checks at two multipliers
----------------------------------

``signoff run signoff/orchid_shard.toml --only lock,design,bench,coverage,mutants`` and the same for ``signoff/orchid_top.toml``, at commit f0cc880 (folders build/signoff/shard_function and build/signoff/top_function).
Both end ``SIGNOFF PARTIAL`` with 5 checks passed and the rest not run, as ``--only`` asks.
The bench now runs on the committed RTL, so the hot-key and latency figures at 2 no longer rest on a copy.

::

    PASS  bench        16 of 16 items passed, 20 s
    PASS  mutants      2 of 2 items passed, 109 s
            note: survivor 3 (all): rtl/shard_issue.sv:71: u_shard1.u_issue.command[0] stuck at 0 in
            'command == 3'd4', in the logic of u_shard1.u_issue.head_config (Yosys's $eq, pin A, bit 0 of 3)
    figures: bench_virus_kevent_cycles=1000 bench_shard_kevent_cycles=1980 bench_hotkey_kevent_cycles=5902
             bench_alert_latency_cycles=18 bench_reset_ready_cycles=270

========================================= ================ ====================== ==============
Figure                                    orchid_shard     orchid_top             Limit
========================================= ================ ====================== ==============
Power virus, 1,000 events                 1,000 cycles     1,000 cycles           1,000 cycles
One shard, every event alerting           1,980 cycles     1,980 cycles           2,000 cycles
Hot-key run, 1,000 events                 5,902 cycles     5,902 cycles           6,000 cycles
Alert latency                             18 edges         18 edges               18 edges
Core reset to ``evt_ready``               270 cycles       270 cycles             --
Bench items                               15 of 15         16 of 16               all
Line coverage                             459 of 459       777 of 777             90%
Branch coverage                           240 of 240       432 of 432             90%
Mutants caught                            30 of 30         29 of 30               85%
Control mutants caught                    20 of 20         20 of 20               70%
========================================= ================ ====================== ==============

The shard's bench runs through the top (``orchid_tb.dut.u_shard0`` to ``u_shard3``), so both levels run the same twelve runs.
The top's one surviving mutant is the one already listed in doc/checks.rst (section Tick taken as a configuration write): a time tick is also taken as a configuration write to address 0x00, which no shard register holds, so the write is discarded.

The shard's synthesis with the default of 2 (``make synth LEVEL=orchid_shard`` at commit f0cc880), from its log:

::

        23826  8465.46 cells
       Chip area for module '\orchid_shard': 8465.459720

Not run
-------

- No layout has been made at two multipliers yet. The shard's outline is derived from an estimate (flow/orchid_shard.tcl, core of 408 rows by 2,859 sites, die 156.546 x 112.32 um, 17,583 um2), and placement, clock tree, routing and every layout check of sign-off follow with the rebuild.
- Gate-level simulation, equivalence and the rtl and structure checks were not run at two multipliers, nor were timing, power, IR and the decks.
- The die-area goals (18,100 and 102,700 um2) have no figure at two multipliers yet.
