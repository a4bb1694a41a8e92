Project checks
==============

The sign-off command judges each level on its own and leaves out what spans the hierarchy or is a target of the specification alone.
Eight scripts in ``checks/`` cover that ground: a scan shift simulation, flat timing, the clock tree across both levels, the size and floorplan targets, the IR maps with the SRAM power, the IR drop through the hierarchy, a stand-in for the top's IR drop, and the figures of the power-virus run.
They read the flow's databases and the sign-off run folders as data and write their scratch files under ``build/checks``.

Every script exits with status 1 on a miss, and also when a tool, file or report section is missing, a line cannot be parsed, a tool crashes or a tool runs out of time.
Each prints one summary line that can be quoted, such as ``slvt_share_pct 24.0``.
The scripts use at most four threads and keep to four CPUs, the last ones of the machine unless ``CHECK_CPUS`` (for example ``8-11``) names others.

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Limit
     - Summary line
   * - Scan shift
     - ``python3 checks/scan_shift.py LEVEL``
     - every chain shifts, at most 1,500 flops a chain, every scan flop on exactly one chain
     - ``scan_chains_passing``
   * - Flat timing
     - ``python3 checks/flat_timing.py``
     - setup and hold slack of at least 0 in every mode at SS and FF
     - ``flat_slack_ps``
   * - Clock tree
     - ``python3 checks/clock_tree.py``, after flat timing
     - skew within 100 ps and insertion delay within 595 ps at SS
     - ``clock_skew_ps``
   * - Targets
     - ``openroad -python -exit checks/targets.py``
     - SLVT at most 35% of cells at each level, shard utilization 50 to 54%, channels at most 10 um
     - ``slvt_share_pct``
   * - IR maps and SRAM power
     - ``python3 checks/ir_map.py RUN``
     - at least 3 mW for every ``fakeram_256x64`` and 5 mW for every ``fakeram_256x128``
     - ``ir_hot_spot_mv``
   * - IR drop through the hierarchy
     - ``python3 checks/ir_levels.py``
     - 18.9 mV for each shard copy and rail, top and shard added, at 1.25 times the virus power
     - ``ir_levels_mv``
   * - Top IR drop (stand-in)
     - ``python3 checks/ir_top.py [RUN]``
     - 1.9% of 0.63 V on each rail of the top's grid at the virus power
     - ``ir_top_drop_mv``
   * - Power-virus run
     - ``python3 checks/virus.py``
     - one event per cycle, no keyed-state entry again within 6 events, 23 to 27% of the events on each shard, alternating data
     - ``virus_record``

By default a script takes the latest database of each level: ``6_final.odb``, else the last numbered step of stage 6 (``6_1_cts.odb`` and on), else ``5_place.odb``.
``--stage NAME`` names another.

Scan shift
----------

The netlist of each level is written from its database by ``checks/export.tcl``, without taps, fill and decap.
For the top, the shard's netlist is read with it as the module of the four copies.
The chains are traced in the netlist itself, from each ``scan_in`` bit through buffers and inverters to an ``SI`` pin, and onward from that flop's ``QN``.
A trace that reaches the ``scan_in`` pin of a shard copy follows the shard's chain inside and comes out at the copy's ``scan_out`` pin.
The trace fails when a net on the chain has more than one driver, when a chain splits, loops or ends on another ``scan_out`` bit, and when a top chain from 4k+4 to 4k+7 does not pass through ``u_shard<k>``.

Lock-up latches are traced from ``D`` to ``Q`` and count as no flop, since a latch that opens on the falling edge adds no shift cycle.
The trace also fails on a latch that is open while its clock is high (``DHLx``), on a latch whose ``CLK`` is not on the net of the flop just before it, and at the top on a top flop that launches into a shard copy without a latch between them.

Every SDFH inverts, and so does every inverter on a link, so each chain is expected to deliver its input inverted or not according to the parity that the trace counts.
A latch does not invert.
Icarus then simulates the level with ``test_mode`` and ``scan_en`` at 1 and a 10 ns clock.
A random pattern is shifted in for the longest chain's length plus 64 cycles, and every ``scan_out`` bit is compared from the cycle after its own chain's length on.
An unknown value counts as a wrong bit.

The cell models are the kit's RVT models, written to ``build/checks/models`` once for each flavour with each primitive once.
Flop outputs there get 10 ps of delay, because with zero delay a flop behind a clock gate or a deeper branch of the clock tree takes its neighbour's new value on the same edge.
The SRAMs use the project's own models in ``tb/``.

The clocks are ideal in the simulation, so a link between two branches of one level still shifts with its latch bypassed.
Such a link is left to hold timing, which sees the skew.
``tests/test_scan_shift.py`` runs the check on small netlists, with a removed latch, a latch open while its clock is high, a latch on the capturing flop's clock and a segment that enters a shard without a latch.

Options:

- ``--netlist FILE`` takes a netlist in place of the one written from the database, and ``--shard-netlist FILE`` does the same for the shard under the top.

Flat timing
-----------

One OpenSTA session for each mode and corner reads the top's netlist with the shard's as the module of ``u_shard0`` to ``u_shard3``, the top's SPEF, and the shard's SPEF for each copy with ``-path``.
The top's SDC is read with ``SIGNOFF_MODE`` set to ``func``, ``shift`` or ``mbist``, as the sign-off command sets it.
A session holds one corner because the kit's SS and FF libraries do not have the same arcs on the XOR, XNOR and half-adder cells, and OpenSTA cannot match them across corners in one session.

The top's SDC names only the top's own engine and touch-table macros.
The session therefore adds what the shard's SDC sets inside the block: the 10% derate on ``fakeram_256x128`` and, in ``mbist``, case analysis of 0 on the ``QN`` of each copy's BIST busy flop.
Port budgets count from the mean clock arrival of all registers of both levels, so once the trees are built they can differ slightly from those of the top's own run.

Until both levels are routed, the parasitics are estimated from placement by ``estimate_parasitics -placement``, and ASAP7 has one RC set, so the estimate serves SS and FF.
Once ``6_final.odb`` exists at both levels, the script reads ``layout/final.v`` and ``parasitics/SS.spef`` and ``FF.spef`` from the sign-off run of each level (``build/signoff/orchid_shard`` and ``build/signoff/orchid_top``, or the two folders given by ``--run``), and it fails if any of them is missing.
Clocks are propagated only when both levels have a tree, which the script takes to be true when the ``clk`` net at the port drives at most 64 pins.
Until then they are ideal, and the summary line says so.

Clock tree
----------

The ``func`` session at SS also records the clock arrival at every register clock pin of both levels with the clock propagated, tree or not.
``checks/clock_tree.py`` reads that session and fails if it is older than either database.

- Insertion delay is the latest late arrival of ``clk`` at a flop of either level, with the 5% derate.
- Skew is OpenSTA's setup skew of ``clk`` over the register pairs of both levels, with clock reconvergence pessimism removed and the clock uncertainty taken out again.
  OpenSTA counts a clock gate's clock pin as the capture side of its enable's gating check, so a pair from a register to a clock gate enters the figure as well, though the gate is no sink of the tree. Sign-off's port-budget helper leaves clock gates out of the sinks; this check keeps them in, and its log names the pair, so that a gate's pin shows as the figure where it sets it.
- The spread of all arrivals without pessimism removal, and the earliest and latest arrival at the top's flops, each shard's flops and the SRAM clock pins, are printed for diagnosis.

A level whose ``clk`` net drives more than 64 pins has no tree, and the check fails.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - How it is counted
     - Limit
   * - SLVT share
     - ``*_ASAP7_75t_SL`` cells over all standard cells, with taps, fill, decap and macros left out, for the shard, the top's own cells and the whole chip (the top and four shards)
     - 35% at each
   * - Shard utilization
     - cells, taps and macros over the core of the shard
     - 50 to 54% (52% planned)
   * - Channels
     - the gap between the two shards on each side of the column
     - 10 um

``--shard`` and ``--top`` take other databases.

IR maps and SRAM power
----------------------

The script reads a sign-off run folder: ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` (every supply pin and its voltage), ``power/instances.tsv`` (Liberty power of every instance) and ``report.json`` (which names the level).
The drop is taken against 0.63 V on VDD and against 0 V on VSS.

- A map of each rail is written to ``build/checks/ir/RUN/VDD.png`` and ``VSS.png``, with the worst drop of each bin and the hot spots circled and numbered.
- A hot spot is a bin that no bin within an eighth of the die's longer side exceeds, and that holds at least a quarter of the worst drop. At most three are listed, each with its coordinates, the region within 10% of its peak, the nearest cells and the nearest macro.
- Each SRAM's power is its Liberty power from the run plus the ``macro_mw`` of the level's configuration. The run must hold exactly four ``fakeram_256x64`` and two ``fakeram_256x128`` in a shard and two ``fakeram_256x64`` in the top.

The drop limit of each level is judged by the sign-off command, and the limit through the hierarchy by the next check.

IR drop through the hierarchy
-----------------------------

The drops of the two levels add, and the specification's limit of 3% of 0.63 V (18.9 mV) at 1.25 times the virus power holds in every shard copy.
``python3 checks/ir_levels.py`` adds them for each copy (``u_shard0`` to ``u_shard3``) and each rail:

- the top's drop at the copy's supply pin, from ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` of the top's sign-off run (``--top-run``, by default ``build/signoff/orchid_top``)
- the shard's own worst drop on that rail, from the same files of the shard's run (``--shard-run``, by default ``build/signoff/orchid_shard``)

The sum is multiplied by 1.25 and must be at most 18.9 mV.
Both runs take power at the virus workload, and static drop is linear in current, so the product is the drop at 1.25 times that power.

The voltage files are those of OpenROAD's ``analyze_power_grid``, with one row for each supply pin of each instance (``Instance``, ``Terminal``, ``Layer``, ``X location``, ``Y location`` and ``Voltage``).
The analysis models a pin as one node, joined through 1 milliohm to a node at the middle of every shape of the pin, and writes that node as the instance's row.
The row of ``u_shard0`` in the top's files is therefore the top's voltage where that copy's current enters its M6 pins, and the middles of all its pin shapes lie within microvolts of it.
The other grid nodes along the pins are not written, so the script takes that row as the top's drop at the copy's pins.
It is one value for each copy, so it needs no placement or orientation from the top's DEF.
In the files of OpenROAD 26Q2 each SRAM of the shard is likewise a single row, at the middle of the macro on M1.

The worst node of a grid fed at fixed sources is always at a load, and every load is a row, so the worst row of each file is that rail's worst drop.
The worst over both rails must equal the run's own ``ir_drop_mv`` within 0.01 mV and 0.5% (OpenROAD gives the drop to three digits).
This also confirms the 0.63 V reference of the drops, taken against 0.63 V on VDD and against 0 V on VSS.

The check fails on a sum over 18.9 mV, and also when

- a run folder, report, voltage file or column is missing, or a line cannot be parsed
- a run's report has no ``ir_drop_mv``, because its ir check gave no drop
- a voltage lies outside 0 to 0.63 V, or the worst drop differs from the run's figure
- the top's files have no row of a shard copy
- the two runs read different versions of any input that both of them list, which happens when they are of different commits

The summary line is ``ir_levels_mv VDD SUM (COPY) VSS SUM (COPY)``, with the worst copy of each rail.

The check leaves out:

- the spread of each copy's current along its pins. The top's analysis draws it at the middles of the pin shapes, while the shard draws it wherever its M5 straps cross them, every 5.4 um. On the database of commit c07ed9c the stand-in below read 14.70 mV instead of 5.50 mV on VDD for that reason, so the top's drop at the pins is pessimistic.
- the bumps. Sign-off feeds the top over its block pins on their highest layer, which are the whole M9 straps, unless ``[power]`` names feed points in ``sources``. Until it does, the top's drop leaves out the spreading from the 16 um pads of the integration notes and is optimistic.
- the resistance of the bumps and the package, and electromigration

The SRAM power of both levels is an estimate, so every sum is an estimate too.

Top IR drop
-----------

The top's power and ir checks used to stop with "fakeram_256x128 must be a macro of the layout", because the locked power limit named ``fakeram_256x128``, which the top holds only inside its hardened shards.
The limit now names only ``fakeram_256x64``, and each shard copy takes the power of the shard's own run, whose report the top's configuration names under the shard's ``[[macro]]``.
``python3 checks/ir_top.py [RUN]`` stood in for both checks while they stopped.
Sign-off's ir check has since run on the top's final database with the bumps in ``[power]`` ``sources``, and it alone judges the top's drop.
The stand-in stays for two uses: its analysis solves trial grids (``runs/trials/grid_drop.py``, run record 'Top grid at the shard middles'), and with the shard pins cut into pieces it shows the drop of the copies as they draw their current along the pins, which sign-off's analysis does not model.
It solves the static drop of the top's grid on VDD and VSS with OpenROAD's own power-grid analysis (``analyze_power_grid``), from the bumps to the shard pins and the top's own cells.
A run takes about five minutes on four threads, most of it in the analysis of the two rails.

The script reads the following and changes none of it:

- the top's final database, ``build/orchid_top/6_final.odb``, with the views that the flow stored in it
- ``power/instances.tsv`` of the top's sign-off run (``RUN``, by default ``build/signoff/orchid_top``), which the power check writes before it stops, and the run's ``report.json``, which must name the same database with the same hash
- ``report.json`` and ``power/instances.tsv`` of the shard's run (``--shard-run``, by default ``build/signoff/orchid_shard``)
- ``macro_mw`` of each level's configuration and ``ir_drop_pct`` of the top's limits

Every top cell takes its Liberty power from the top's run, at the activity of the virus workload.
Each touch SRAM takes its Liberty power plus the top's ``macro_mw``, about 3.0 mW in all.
Each shard copy takes the shard run's ``power_mw`` as one load.
That figure already holds the additions for the shard's six SRAMs, since it equals the sum of the shard's instances plus their ``macro_mw``.
The script checks that sum, adds the SRAMs itself when a figure lacks them, and fails when neither sum matches.

The bumps are those of the Orchid-SLD floorplan, section Power grid: 16 um pads at (12.5 + 50i, 12.5 + 50j) um for VDD and (37.5 + 50i, 37.5 + 50j) um for VSS, with their centres on the die.
A pad feeds its rail as an ideal source wherever an M9 strap of that rail runs under it, and a pad over no such strap is dropped.
On the current die this leaves 54 VDD pads and 40 VSS pads, and the six VDD pads of the east column meet two straps each instead of three.
``--bumps FILE`` takes another list, one ``RAIL X Y`` in um a line, and the check fails when a rail gets no pad over its straps.

The session sets two things on the database in memory and writes nothing back.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - M8 and M9 resistance
     - 0.338 and 0.356 ohm per square
     - The kit gives these layers no resistance, and the analysis stops with PSM-0021. The values are the extraction rules' 8.44656e-3 and 8.89465e-3 kohm per um at the 40 nm layer width, converted as ``set_layer_rc`` converts them.
   * - Shard supply pins
     - each M6 pin cut into pieces of at most 5.4 um
     - The analysis feeds an instance's current into the middle of each pin shape, but a shard draws along the whole pin, where its own M5 straps cross it every 5.4 um.

The resistances are set on the layers directly, because ``set_layer_rc`` needs a Liberty for its units, and the analysis adds its own power estimate to every cell that a loaded Liberty matches.
The other layers keep the resistance that the flow stored from the kit's RC settings.
Each shard pin also keeps its own shape, since a master's shapes cannot be removed, so one part in 32 of its current still enters at its middle.
Without the pieces, the drop at the shard pins depends on where each pin's middle falls against the top's M7 straps.
On the database of commit c07ed9c, the same inputs without the pieces gave 14.70 mV (2.33%) on VDD and 8.76 mV on VSS, which would fail the limit, so the verdict rests on this model of the shard pins.

The drop of a rail is the analysis' worst drop over every node of the top's grid, and the check fails when the worse rail exceeds ``ir_drop_pct`` (1.9% of 0.63 V, 11.97 mV, at the measured virus power).
The maps and hot spots are drawn as in the IR maps check above, to ``build/checks/ir_top/VDD.png`` and ``VSS.png``.
Hot spots are named by the nearest instances, with taps, fill and decap left out.
Each shard copy shows as one point at its middle, where the analysis reports the copy's supply terminal.
The summary line is ``ir_top_drop_mv VDD 5.50 VSS 6.31 (1.00%)``.

The check leaves out:

- the shard's own drop (1.74 mV on VDD in its run), which adds to the top's and is added by the check above
- the resistance of the bumps and the package
- electromigration

The SRAM figures are estimates, so every drop here is an estimate too.
On the final database of commit c07ed9c, with the instance power of ``signoff run signoff/orchid_top.toml --only power,ir`` on that database, the figures were:

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop
     - Hot spots
   * - VDD
     - 5.50 mV (0.87%)
     - 5.50 mV in the column at (175.4, 130.4) um by ``u_event_pipe``, and 3.54 mV at the west end of the west channel by the ingress
   * - VSS
     - 6.31 mV (1.00%)
     - 6.31 mV in the column at (175.1, 116.1) um by the clock buffers of ``u_event_pipe``, 4.75 mV at the west end of the west channel, and 1.78 mV at the pins of ``u_shard1``

With the shard current fed at the middle of each pin instead, the same inputs gave 14.70 mV on VDD and 8.76 mV on VSS, worst at the shard pins.

Power-virus run
---------------

The power virus is the bench's workload run (``+test=workload``), and sign-off takes the activity of its power check from that run on each level's final netlist.
``python3 checks/virus.py`` prints the figures that the run record of the virus needs, and checks that the stimulus is the virus of the specification.
It changes nothing and reads:

- the stimulus ``tests/cases/workload.events.hex`` (``--stimulus``)
- ``report.json``, ``activity/run.log`` with its command line, ``power/power.log``, ``power/unannotated.txt``, ``power/instances.tsv`` and the SRAM Liberty files in ``power/`` of the shard's and the top's sign-off runs (``--shard-run`` and ``--top-run``, by default ``build/signoff/orchid_shard`` and ``build/signoff/orchid_top``)
- ``macro_mw`` of each level's configuration

The virus run starts at the event that is marked as the first measured one and lasts to the end of the file.
The script finds the shard and keyed-state entry of each event with the reference model's own hash, after the model has taken the hash seed that the stimulus sets.
The stimulus must have:

- no gap, drain, stall or new section after the first event of the run, so the bench offers an event in every cycle
- only adds, cancels and fills in the run, so every event reaches a shard
- no keyed-state entry twice within 6 events, because at two decay multipliers a shard takes a single key only every sixth cycle
- 23 to 27% of the events on each shard
- 0101 or 1010 in the price and quantity of every event, with the pattern flipping from each event of a shard to its next

For each run the script prints the bench's count of accepted events, checked alerts and cycles, and its ``FIGURE`` lines.
The bench must have passed, and it must have accepted as many events as the stimulus holds.
The annotated share of pins is the count in the ``PINS`` line of ``power.log`` less the pins listed in ``unannotated.txt``.
These are the pins whose activity the power was computed with.
Sign-off's ``annotated`` item of the power check states the same count, and sign-off requires at least 95%.
The script then prints ``power_mw``, ``workload_energy_nj`` and the split by group from ``report.json``.
``workload_ns`` must equal the bench's cycles at ``period_clk_ns`` within half a period, which ties the report to the bench log.

Note that the two splits by group cover different things.
Internal, switching and leakage power are the Liberty power of the level's cells and SRAMs, without the ``macro_mw`` additions and, at the top, without the shard copies.
Clock, sequential, combinational and macro power add up to ``power_mw``, and at the top the macro group holds the four shard copies as well as the touch SRAMs.

Power by level splits the shard into its cells and its six SRAMs, and the top into its own cells, its two touch SRAMs and the four shard copies.
Each SRAM counts with its Liberty power plus ``macro_mw``.
Each copy counts with the shard run's ``power_mw``, as in the top IR stand-in above.
The top's parts must add up to its ``power_mw`` within 0.01 mW, since otherwise the shard run is not the one that the top's run took.
Last, the script prints the operating conditions of each fakeram Liberty and the power check's notes from each report.

The check fails on a stimulus that breaks any rule above, and also when

- a file, a report figure, sign-off's ``annotated`` item or the ``PINS`` line is missing, or a line of the stimulus or bench log cannot be parsed
- the bench log lacks its count line, ``FIGURE virus_kevent_cycles`` or ``BENCH PASS``, or its command line does not run ``+test=workload``
- the pin counts of the power log and the report differ, or the workload time does not match the bench's cycles
- a run holds another number of SRAMs than the design, or the top's parts do not add up to its power

The summary line is ``virus_record events N cycles C kevent_cycles K shard_pct S0/S1/S2/S3 annotated_pct SHARD/TOP power_mw P (top T + 4 x COPY) energy_nj E, estimates``.
``tests/test_virus.py`` runs the script on small runs that it writes itself, and on a missing report, an unparsed bench line, uneven shares, an entry that comes back too soon, a gap in the stream and a top that took another shard run.

The check leaves out:

- the power of the virus events alone. ``power_mw`` is the mean over every cycle of the bench run, reset, set-up events and drain included, so the power while the virus runs can be higher than that mean.
- glitch power, because the activity comes from a run without cell delays
- the rate that the design keeps up. The bench's ``virus_kevent_cycles`` is printed, and sign-off judges it against its goal.
- the power, IR drop and annotation limits themselves, which sign-off and the IR checks above judge

The SRAM power rests on the fakeram's typical-only Liberty view and on the given 3 mW per ``fakeram_256x64`` and 5 mW per ``fakeram_256x128``, so every power and IR figure of the virus run is an estimate.

Mutants
-------

Sign-off's mutant check is not one of these scripts, but its survivors are recorded here.
It builds the bench on the RTL as Yosys reads it and switches on one mutant at a time, in all four copies at once for a shard mutant.
The bench sees only the top's ports, so a mutant that changes nothing there cannot be caught.
The last runs with the default draw, at two decay multipliers (``signoff run ... --only lock,design,bench,coverage,mutants`` at commit 402dfdd, folders build/signoff/orchid_top_function and orchid_shard_function), gave these figures. The tables below the first one also keep the survivors of earlier draws and of the four-multiplier runs.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
   * - ``orchid_shard``
     - 29 of 30
     - 20 of 20, 1 more proved equivalent
   * - ``orchid_top``
     - 29 of 30
     - 20 of 20, 1 more proved equivalent

.. list-table::
   :header-rows: 1

   * - Mutant
     - Number
     - Outcome
   * - ``u_state_ram0.bypass_q[79]`` stuck at 1
     - shard 18
     - caught by run ``mbist``
   * - ``u_state.g_decayed[0].u_gate_decayed.enable_latched`` stuck at 1
     - shard 11, top 4 (in ``u_shard3``), four-multiplier runs only
     - survived there, changes no top port
   * - ``u_shard1.u_issue.command[0]`` stuck at 0 in the configuration decode
     - top 3
     - survives, changes no top port
   * - ``u_sweep.elapsed_steps[5]`` stuck at 1 in the clearing-tick decode
     - shard 15
     - survives, changes no top port under legal input

SRAM bypass register
~~~~~~~~~~~~~~~~~~~~

In test mode each SRAM wrapper returns a register that captures the write data in place of the macro's output (Orchid-SLD specification, section Memories).
The bench used to hold ``test_mode`` at 0, so nothing read that register.
Run ``mbist`` now ends with one more whole March C- run with ``test_mode`` at 1 and ``scan_en`` at 0.
All macros are then written alike and every read comes from a bypass register, so the run requires the 26 fail bits of MBIST_STATUS to agree.
In these runs they all stay clear.
With bit 79 stuck, the first keyed-state macro of every shard fails alone and the run fails.

This run is not one of the timed modes, because ``mbist`` holds ``test_mode`` at 0 and ``shift`` runs the clock at 10 ns.
The RTL has no delays, so the bench keeps the core clock for it.

Decayed-volume clock gate
~~~~~~~~~~~~~~~~~~~~~~~~~

With its latched enable stuck at 1, the decayed stage of the keyed-state datapath loads in every cycle instead of only behind a valid product.
Its inputs, the product stage and the multipliers' second half, change only at an edge that also makes the product valid, so it normally reloads the word it already holds.

- The one exception is a core reset that catches an operation entering the product stage. The mutant's decayed stage then takes that operation's fields while the valid flags are cleared.
- Every reader of the stage is qualified by its valid flag, except the shard's alert data register, which loads in every cycle. The shard's ``alert_data`` can therefore change only while its ``alert_valid`` is low.
- The top takes a shard's ``alert_data`` only with its ``alert_valid``.
- With ``scan_en`` at 1 the gate is open in the unmutated design as well.

The mutant therefore changes power and nothing at the top's ports, and it is listed as equivalent.
Scan capture on the netlist would see it on ``scan_out``, but the RTL ties ``scan_out`` to 0, since the chains are stitched after placement, and the scan check above only shifts.
Every top output was compared at both edges of ``clk`` in all twelve runs, from zeros, ones and random starts, with and without the mutant, and the traces were the same.
It stays a listed survivor.

Tick taken as a configuration write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This survivor is drawn only at the top level.
With bit 0 of the command stuck at 0 in the configuration decode of ``u_shard1``'s issue stage, a time tick is also taken as a configuration write.
The top builds every tick with zero in the register-address field, bits 84:77, and the shard holds no register at 0x00, so the write is discarded.
The tick pops the command as before.
The same trace comparison showed no change at the top's ports, and no run of the top can send a tick with another address, so the mutant is equivalent at this level.
It stays a listed survivor.

Clearing tick at exactly 1024 steps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With bit 5 of the step difference stuck at 1 in the shard's decode of a clearing tick, a tick whose step difference is exactly 1024 clears the entries of its burst instead of decaying them.
At such a tick every entry was last written in the previous tick's step or earlier, so each entry's time, truncated to the decay table's step, lies at least 1024 table steps of ``2^21`` us behind the tick's.
At the largest HALF_LIFE_SHIFT (27) the table step is ``2^21`` us and 1024 of them are 16 half-lives, and smaller shifts have shorter steps, so the decay gives zero volumes and stores the tick's time, exactly as a clear does.
The bench's run ``ticks`` sends a gap of exactly 1024 steps and one of 1025, and it passes with and without the mutant.
That argument was made from the RTL and was not proved by a tool, so the mutant stays a listed survivor.

Decay table entries
~~~~~~~~~~~~~~~~~~~

This fault does not come from sign-off's draw.
With entry 27 of the shard's decay table at 24461 instead of 24460, every bench run passed at both levels on the cases of commit 1e8ba76 (``signoff run signoff/orchid_top.toml --only lock,design,bench`` with that one line changed).
A table entry that is one unit off changes a decayed volume ``V`` by ``V / 2^(15 + n)``, which rounds away unless the volume is large, and no case probed the exact volume of a large entry at each table step.

Run ``ticks`` now ends with a probe of every table entry (Orchid-SLD specification, section Decay).
At HALF_LIFE_SHIFT 6 a table step is 1 us.
Sixty-four keys, sixteen on each shard, get a fill of 2^19 to 2^20 units at one time, and key ``i`` is probed ``i`` us later, within the same 2^21 us step, so no sweep meets it first.
The probe sets FILL_MIN one above the volume that the model expects and adds a fill of 1, so it alerts only when the decayed volume is exactly the model's.
With a volume of at least 2^15 and no whole half-life, an entry one unit high or low changes the decayed volume by at least 1.
The case generator replays each of the 128 such tables, entry by entry, in the model and stops unless each gives other alerts than the case; with fills of 1 to 199 units it stops at entry 0.

With the RTL and cases of commit 606f717 and the one line of entry 27 changed, run ``ticks`` fails at both levels (``BENCH FAIL alerts lost``, shard 0 waiting for the probe alert of entry 27 at event 466), and the unchanged RTL passes all twelve runs at both levels.
Entry 0 at 32767 and entry 63 at 16563 also fail run ``ticks`` at the top; entry 0 fails most other runs as well.
No other table entry was changed in the RTL; for those the generator's replay in the model is the only evidence.

Not yet run
-----------

Some paths of these scripts have not met real data yet, because no level has a clock tree or routing:

- flat timing on extracted parasitics from the sign-off runs, and with propagated clocks
- the clock tree figures on a built tree, so the clock check fails on every database so far
- the IR maps and SRAM power on a sign-off run of the top, which has had no drop so far
- the IR drop through the hierarchy, which has run only on the small files that its test writes
