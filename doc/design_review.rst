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
     - Each shard sweeps one entry per 2^21 us of event time, driven by time ticks from the top, so no entry is left unvisited for 2^30 us, and a long gap is made up by a burst of sweeps. HALF_LIFE_SHIFT is clamped to 27.
     - bench time run (step crossings, a gap over 2^31 us and a wrap) against the model
   * - P3
     - Port delays had no stated clock reference. Port registers are clocked about 510 ps after the ``clk`` pin, so a feed handler aligned to the pin sees ``evt_ready`` late and breaks hold at ingress.
     - medium
     - Port budgets count from the mean clock arrival at the port registers (``at_mean_arrival``), and the integration notes require chip integration to deliver the clock early by that latency, with its tolerance.
     - sign-off timing (port budgets and clocks), and the integration notes
