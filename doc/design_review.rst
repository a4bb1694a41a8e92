Plan review
===========

The plan was reviewed before design work against the requirements alone.
Each finding below came with a failing case, and the plan was changed as stated.
The last column names the test or run that shows the fix.
Rows P1 to P3 come from a second reading of the plan and the requirements, in which nothing was run.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - One entry hit by operations three and four cycles apart. The later one read the SRAM before the earlier write-back and decayed from the stale time (stored 100, events at 108 and 109, H = 0 gave a factor of 2^-9 for 2^-1), and its write-back erased the first update.
     - high
     - The elapsed-time stage takes the time of the youngest in-flight operation on the index. Volumes are forwarded into the multiply from the add result register or the write buffer, and the SRAM-data stage bypasses from both for older operations.
     - bench run ``hazards`` (one entry hit 1 to 6 cycles apart against the model)
   * - R2
     - The kit's fakeram model ORs a write into the word. A bid set to 100 and then 99 reads back 103, decayed bits never fall, and every March C- step that writes 0 over 1 fails.
     - high
     - RTL and netlist simulation use the project's own macro models, with writes that replace the word, named as the macros' models for sign-off.
     - bench runs ``hazards`` (book-top overwrite) and ``mbist`` (every macro passes)
   * - R3
     - Nothing cleared the memories after reset. From all ones a gate simulation saw saturated volumes and a time of all ones, and the first fill raised an alert that the model did not.
     - high
     - After every core reset the top and each shard write zero to all words of their macros in parallel, before credits return and ``evt_ready`` rises.
     - bench run ``core_reset``, gate simulation from all ones, and the four-state reset check
   * - R4
     - Hazards compared the key rather than the entry. Two keys on shard 0, index 37, issued two cycles apart, and the second read a stale entry and erased the first update.
     - medium
     - Hold, forwarding and bypass act on the 9-bit key index. Keys that share an entry behave as one key in the RTL and the model, and rate runs use distinct entries.
     - bench run ``hazards`` (aliasing keys)
   * - R5
     - Four alert credits against a ten-cycle alert credit loop allow 0.4 events per cycle on one shard, below its rate of 0.5.
     - medium
     - Eight alert-buffer entries per shard in the top. The four-entry shard input FIFO covers the five-cycle command credit loop.
     - bench run ``shard_rate`` with every event alerting, figure ``shard_kevent_cycles`` at most 2,000
   * - R6
     - A registered ``alert_ready`` loses the alert on the port when the sink stalls, and takes the next one twice when it releases.
     - high
     - The egress skid buffer pops on ``alert_ready`` directly, within the 45% budget. Only its ready toward the merge is registered.
     - bench run with random and long ``alert_ready`` stalls, every alert compared with the model
   * - R7
     - ``scan_en`` held constant in every mode leaves the scan-enable tree to the scan flops and clock-gate test pins untimed.
     - medium
     - ``shift`` holds only ``test_mode`` and times ``scan_en`` as an input on the 10 ns clock.
     - sign-off timing in mode ``shift``
   * - R8
     - With ``rst_n`` falling between two edges, the registered ``evt_ready`` was still high at the next edge, so an event was acknowledged on the edge that cleared the capture register and was lost.
     - medium
     - ``evt_ready`` and ``alert_valid`` are gated by the reset synchronizer's output and fall with ``rst_n``. The logic behind the ports takes the reset one stage later.
     - bench run ``core_reset`` (no handshake after ``rst_n`` falls, and an access offered from the first cycle after release)
   * - R9
     - The run bit stayed 1 across the core reset that should end a BIST run, so the engines started again under traffic. A TAP reset in mid-run handed back memories in mid-March.
     - medium
     - An engine starts only on a rising edge of the synchronized run bit, with the edge register reset to 1. ``evt_ready`` stays low from the start of a run until the next core reset, which clears the memories.
     - bench run ``mbist`` (with a core reset and with a TAP reset in mid-run)
   * - R10
     - One feed point per bump, each rail's bumps 50 um apart, gave 2.7% of drop at 1.6 W/mm2, above any share left for the top.
     - high
     - Each bump is a 16 um square pad fed where M9 straps run under it, which the integration notes state. The split is 0.5% in the shard and 1.9% in the top at virus power.
     - sign-off IR drop at both levels, and the IR maps of each hot spot
   * - R11
     - Clock budgets left out OCV and the speed of an RVT tree. 520 ps nominal is 546 ps late, and a top register and a shard register that split at the root lose about 52 ps of skew to OCV.
     - medium
     - LVT clock buffers, one trunk common to both levels, 240 ps in a shard, 230 ps to the shard pins and 40 ps of trunk, with 30 + 20 ps of skew plus about 43 ps of OCV.
     - flat clock check through the hierarchy at SS
   * - R12
     - SRAM power was counted twice for IR, because the fakeram Liberty already gives about 2.4 mW a macro at 850 MHz.
     - medium
     - Sign-off adds only the rest, 0.6 mW and 2.6 mW, and the macro clocks are never gated.
     - power script on the virus run (each macro at least 3 or 5 mW)
   * - R13
     - Shard chains numbered 4k to 4k+3 collided with the top's chains 0 to 3.
     - low
     - ``u_shard<k>`` takes chains 4k+4 to 4k+7.
     - scan shift simulation through every chain at the top
   * - P1
     - A busy key never decayed. With H = 20 a table step is 16,384 us, and a cancel every 10 ms selected step 0 each time and then stored its own time, so the 10 ms was lost. After 60 s the volume was 6,000q against about 152q.
     - high
     - The step count comes from both timestamps truncated to a step, so the remainders carry into later updates. The model follows the same rule.
     - model test of the busy-key case, and the bench's time run against the model
   * - P2
     - The 32-bit microsecond timestamp wraps every 71.6 minutes. An entry idle for about 4,295 s read a difference of 0.03 s and returned its old volumes almost in full.
     - high
     - Each shard sweeps one entry per 2^21 us of event time, driven by time ticks from the top, so no entry is left unvisited for 2^30 us, and a long gap is made up by a burst of sweeps. HALF_LIFE_SHIFT is clamped to 27. A tick after a gap of more than 1024 steps, or one that the top flags because a timestamp fell below the last within the same step, clears the entries of its burst instead of decaying them by a wrapped age.
     - bench time run (step crossings, gaps of 1024, 1025 and 2047 steps, a gap of 2^32 - 1 us within one step, a gap between the last tick's offset and the last event's, and a burst after 3.6 x 10^9 us at HALF_LIFE_SHIFT 27) against the model, and the model's own tests
   * - P3
     - Port delays had no stated clock reference. Port registers are clocked about 510 ps after the ``clk`` pin, so a feed handler aligned to the pin sees ``evt_ready`` late and breaks hold at ingress.
     - medium
     - Port budgets count from the mean clock arrival at the port registers (``at_mean_arrival``), and the integration notes require chip integration to deliver the clock early by that latency, with its tolerance.
     - sign-off timing (port budgets and clocks), and the integration notes

Review after the first full pass
--------------------------------

The first full pass built both levels with four decay multipliers and routed them to GDS, with SIGNOFF PASS at the shard and SIGNOFF OPEN at the top.
What had landed was then read against the requirements (rows C1 to C10), and the revised plan was reviewed against the requirements alone (rows C11 to C14).
The fixes of C1, C2, C12 and C14 are in the design since commit f0cc880, which builds the shard with two multipliers, and C9 is taken up in the README.
The fixes of C3, C4 (at the top), C5, C8, C10, C11 and C13 went into the rebuild, and the last column gives what their tests read on the builds of commits 04eb71b (shard) and 3d5d980 (top). C5, C6 and C8 still miss.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The top's locked ``power.macro_mw`` named ``fakeram_256x128``, which exists at the top only inside the hardened shards. Sign-off's power check stopped on it (``fakeram_256x128 must be a macro of the layout``), and with it the IR check, so the top had no sign-off drop.
     - high
     - The top's limit names only ``fakeram_256x64``, and each hardened shard brings the power of its own run. The pending rows that listed this as a fault of the command leave once those checks pass.
     - sign-off power and IR at the top: in the release run of commit 9b47fbb power passes (123.2 mW) and IR passes (9.81 mV, 1.56% against 1.9%) after the grid change of runs/top_grid.rst; the build of commit 3d5d980 had missed it at 14.3 mV
   * - C2
     - The first synthesis gave 31,514 shard cells at four multipliers and 23,826 at two, against the planned 24,000. Four had been kept only because the hot-key goal of the first lock assumed four.
     - medium
     - ``DECAY_MULS = 2``. The hot-key goal is 6,000 cycles for 1,000 events, one event every sixth cycle on a single key, which the requirements accept at two. The alert latency is 18 edges.
     - bench runs ``hotkey`` (5,902 cycles) and ``latency`` (18 edges) at commit f0cc880, and the cell count at synthesis (23,826)
   * - C3
     - The placer filled the 8 um west channel with 3,613 top cells (626 of its 1,375 um2), 915 of them ingress FIFO and parse cells and 1,372 hold buffers. Every incremental route of the top stopped there with DRT-1231, and the six slew misses lie on the FIFO's read nets.
     - high
     - The capture registers are fenced at the west mouth, the channel stage at the column end, and the FIFO and later stages by region in the column. A placement blockage over the rest of each channel admits only repeaters, and the skid buffer is fenced at the east mouth.
     - cell counts in the channels and slews of the nets that cross them, at placement and after routing (runs/placement_top_channels.rst, runs/top_two_multipliers.rst); after routing the west channel still holds 185 hold buffers of the capture registers (256 in the build before), and the top's first ECO route still stopped with DRT-1231, whose cause is in runs/drt1231.rst; the fix is in the flow since commit c3ce05e and the shard's ECO route was clean in the build of commit 5250955, but the top's stopped again on a stub that the search missed, whose fix is in the flow since commit 47dc776 and not yet built; the top's placement of that build passes the channel check (runs/clock_gates.rst)
   * - C4
     - 7,474 hold buffers at the top, a third of its own cells, most of them on scan links between clock branches.
     - medium
     - Chains are ordered by clock branch once the tree is built, with lock-up latches between branches and ahead of each shard segment. The leaves of the port registers sit at the mean arrival.
     - hold-buffer counts in runs/index.rst (top 1,465 at the clock tree against 7,474, with 65 lock-up latches), the scan shift check through all 20 top chains in the release run, and its tests with a latch removed (tests/test_scan_shift.py); the shard's chains are ordered only on branch shard-lockup (619 hold buffers against 1,149, runs/shard_lockup_trial.rst)
   * - C5
     - Through the hierarchy the clock spread 256.3 ps against 100 ps and inserted 642.5 ps against 595 ps. A shard alone had 274 ps of insertion and 124 ps of spread, and the last ECO had repaired hold by changing the flavour of clock cells.
     - high
     - The clock is split as in C11, hold is repaired on the data path, and the clock check runs after every ECO.
     - the project's clock check through the hierarchy at SS: insertion 486.8 ps met, skew 205.1 ps missed (release run of commit 9b47fbb; 514.2 and 212.0 ps in the build of commit 3d5d980)
   * - C6
     - Flat timing missed setup by 18.4 ps on ``evt_valid`` to the capture register. The shards' registers arrive later than the top's, and the port budgets count from the mean arrival of all registers.
     - medium
     - Balanced clocks (C5). The reference of the port budgets stays as it is.
     - flat timing at SS and FF in every mode, met in the release run of commit 9b47fbb (setup +21.7 ps at SS, hold +12.4 ps at FF); the build of commit 3d5d980 missed setup by 12.9 ps on the ingress input, whose ten hold buffers a path left 56 ps of hold unused, and the flow now repairs those inputs with 25 ps of margin
   * - C7
     - Sign-off setup slack was +1.2 ps at the shard and +9.6 ps at the top, before any change of the grid at the hot spots.
     - medium
     - Timing is closed with margin, and shown before and after the last grid change.
     - sign-off timing before and after the top's grid change (runs/top_grid.rst): setup +8.3 to +45.1 ps at SS and hold +7.5 to +7.1 ps at FF, and +7.5 ps at FF on the release final; the shard's grid did not change and it meets setup by 29.1 ps
   * - C8
     - The top's own IR check modelled each shard as one current at its centre, so neither the drop at the shard pins nor the sum of both levels' drops was measured.
     - medium
     - For each shard instance and rail, the project's IR check adds the top's drop at the shard pins to the shard's worst drop, scales the sum by 1.25 and compares it with 18.9 mV.
     - checks/ir_levels.py and its tests with a bad input (tests/test_ir_levels.py); in the release run it reads 14.78 mV on VDD (u_shard0) and 14.93 mV on VSS (u_shard3), met, where the build of commit 3d5d980 read 20.44 mV
   * - C9
     - The README's table of targets held about 30 rows of history in place of one row per target.
     - low
     - One row per target with its current figure, run and commit. Earlier figures go to runs/index.rst.
     - the README's table and runs/index.rst
   * - C10
     - ``constraints/orchid_top.sdc`` sources the port-budget helper of the installed sign-off command, so the SDC handed to chip integration does not stand alone.
     - medium
     - The hand-off SDC is written out with the clock references and values resolved, and its generator is committed.
     - the hand-off SDC read alone in a new timing session on the placed shard and the synthesized top (tests/test_handoff_sdc.py), and on the final databases of both levels in every mode (``make views``, doc/integration.rst)
   * - C11
     - The plan took 43 ps of OCV on the clock paths that diverge from the top's registers. The 230 ps from the top's root to a shard pin and the 240 ps inside the shard give 0.1 x 470 = 47 ps, and at the 274 ps measured inside a shard the skew reaches 100.4 ps with no spread beyond 30 ps.
     - medium
     - The tree splits at a root at the middle of the column, about 40 um from every shard pin. The diverging part is then about 280 ps (28 ps of OCV), for about 78 ps of skew and 360 ps of insertion, nominal.
     - the project's clock check through the hierarchy at SS: insertion 486.8 ps met, skew 205.1 ps missed (release run of commit 9b47fbb; 514.2 and 212.0 ps in the build of commit 3d5d980)
   * - C12
     - At two multipliers a single key takes 999 x 6 + 1 = 5,995 cycles for 1,000 events (5,902 measured), against the goal of the first lock, which was set for four multipliers, and no goal on die area was locked.
     - high, for the plan as first read
     - The lock was revised: hot-key goal 6,000 cycles, and die areas of at most 18,100 um2 for the shard and 102,700 um2 for the top at two multipliers. Keeping four was weighed and not taken, because the plan sets the sizing parameter nearest the planned size and the requirements accept a single key every sixth cycle at two. The latency of 18 edges leaves no margin, so no stage may be added on the event path.
     - bench runs ``hotkey`` and ``latency`` at commit f0cc880; the die-area goals pass at sign-off at both levels (17,583 and 100,508 um2)
   * - C13
     - A 64 um column with 4 um gaps gives a top of 1.55:1 at 250 um height, and a top of 1.6:1 needs a column of about 76 um. The 28 um band is about 25.8 um inside the core.
     - low
     - The column and the band are derived in the floorplan scripts from the shard's outline.
     - the project's floorplan check (aspect ratio 1.600:1, channels, fences), runs/placement_top_channels.rst
   * - C14
     - The plan held an event at issue only against the last two cycles, which spaces events on one entry three or four cycles apart, while two shared multipliers need six.
     - low
     - At two multipliers issue holds an event whose index matches one issued in the last five cycles, as the RTL does. The specification states both windows, and the model, which is not cycle-timed, needs no change.
     - bench runs ``hotkey`` and ``hazards`` against the model at commit f0cc880
