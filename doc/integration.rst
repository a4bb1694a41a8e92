Integration notes
=================

Orchid-SLD reaches chip integration as one hard block, ``orchid_top``, which holds four copies of the hardened shard ``orchid_shard``.
These notes give what the chip around it must provide and what the block assumes, beyond the ports and registers of the Orchid-SLD interface note.

Hand-off views
--------------

``make views`` writes the views of both levels from their final databases (``build/LEVEL/6_final.odb`` and the files that the final stage writes) into ``build/views/LEVEL/``.
They are built by make and never committed, and they belong together: views of one build must not be mixed with those of another.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.gds``
     - layout, with the kit's cells merged, and at the top the shard's layout
   * - ``LEVEL.v``
     - netlist without fill cells
   * - ``LEVEL.lef``
     - abstract, with pins and the occupied layers as obstructions
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - timing model at each corner, from the extracted final database
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - parasitics, links to ``LEVEL.spef``
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, ``LEVEL_mbist.sdc``
     - constraints of each mode, standalone

Notes on the views:

- The fakeram macros have no layout in the kit, so the GDS holds them as empty cells. The chip's own SRAM layouts must be merged in their place.
- ASAP7 gives a single set of extraction rules, so the SPEF of every corner is the same extraction.
- The timing models are written with the constraints of no mode, so ``scan_en`` and ``test_mode`` stay free and the model holds the arcs of every mode. The driving cell of the SDC is left out of them, since ``write_timing_model`` would count it into every arc.
- The block's own SDC (``constraints/orchid_top.sdc``) sources a port-budget helper from the sign-off installation. The handed-over SDC does not. ``flow/write_sdc.tcl`` reads the original on the final database at SS, TT and FF and writes it out with every port budget resolved to a plain delay from one register's clock pin (``-reference_pin``). Its header gives the database, the commit and the mean clock arrival at each corner.
- ``flow/check_sdc.tcl`` then reads the written SDC in a fresh session in which ``source`` is disabled. It fails unless worst and total slack for setup and hold, and the worst slack from every input and to every output, equal those of the original within 0.01 ps at every corner. Its report is ``build/LEVEL/handoff_sdc_MODE.txt``.
- The sign-off command times each corner in a session of its own, and there the register nearest the mean can differ from corner to corner. The handed-over SDC takes one register for all three corners, the one nearest the mean at all of them, so a port budget can differ from the sign-off run's by that register's distance from the mean. The header gives that distance at each corner. Before the tree is built it is large (-124.2 ps at SS and +126.1 ps at FF on the placed shard, commit 7a3be50), so only an SDC written from the final database serves.

The SDC generator and its check ran on the synthesized top (``make views-sdc LEVEL=orchid_top HANDOFF_STAGE=1_synth``, with the shard's views from its placed database) and on the placed shard (``make views-sdc LEVEL=orchid_shard HANDOFF_STAGE=5_place``), at commit fef9082.
In func, shift and mbist every figure of the standalone SDC equalled the original's at SS, TT and FF, among them 486 port-path figures at each corner of the top and 410 of the shard.
The shard's Liberty files and LEF written from its placed database (commit 50696ca) equal byte for byte those that the top's flow reads.
``make views`` built every view of both levels from their final databases, the shard's at commit 547f73b (build of commit 04eb71b) and the top's at commit d979719 (build of commit d899227).
Each mode's SDC of both levels, read alone in a new session, gave every setup, hold and port-path figure of the original at SS, TT and FF within 0.01 ps (486 port paths at each corner of the top, 410 of the shard).

Clocks
------

``clk`` runs at 850 MHz (1176 ps) in functional operation and memory BIST, and at up to 100 MHz (10 ns) in scan shift.
``tck`` runs at up to 50 MHz (20 ns) and is asynchronous to ``clk``.

The port budgets of ``clk`` count from the mean clock arrival at the block's registers, not from the ``clk`` pin.
The feed handler, the alert sink and the block must therefore see one clock edge, so chip integration must deliver ``clk`` to the block's pin early by the block's insertion delay at each corner.
We ask for that latency within 20 ps at every corner.
An error in it moves the neighbours' share of every ``clk`` port budget by the same amount, and the budgets leave no margin for it beyond the 35 ps setup and 8 ps hold uncertainty.
A clock aligned to the pin instead would take the whole insertion delay from the neighbours' side of every budget.

.. list-table:: Insertion delay of ``clk``, the mean arrival at the registers of ``orchid_top``
   :header-rows: 1

   * - Corner
     - Supply and temperature
     - Insertion delay
     - Latency to give ``clk`` ahead of the pin
   * - SS
     - 0.63 V, 100 C
     - 387.8 ps
     - 387.8 ps, within 20 ps
   * - TT
     - 0.70 V, 25 C
     - 295.3 ps
     - 295.3 ps, within 20 ps
   * - FF
     - 0.77 V, 0 C
     - 242.5 ps
     - 242.5 ps, within 20 ps

The figures are the header of ``orchid_top_func.sdc`` as ``make views`` wrote it from the final database at commit d979719, and sign-off's slack check of the release run reports the same mean arrivals.
Through the hierarchy the latest register, inside a shard copy, is clocked 486.8 ps after the pin at SS, within the 595 ps of the specification.
The insertion delay through the hierarchy is limited to 595 ps at SS (Orchid-SLD specification, section Clock and power budgets).

The ``tck`` budgets count from the mean arrival of ``tck`` at the test access port's registers in the same way.
``tms`` and ``tdi`` are launched on the falling edge and captured on the rising one, half a period later, so ``tck`` can be aligned to the pin.

Port budgets
------------

Every budget below is the time outside the block: the maximum input delay before an input port, and the time that the receiver needs after an output port.
The minimum is 0 ps on every port: an input must not change before the clock edge that its budget counts from, and the receiver of an output is taken to need no hold time.
Every input is taken as driven by a ``BUFx4_ASAP7_75t_R`` and every output as loaded with 10 fF.

.. list-table:: Port budgets of ``orchid_top`` in ps
   :header-rows: 1

   * - Ports
     - Clock edge
     - func and mbist
     - shift
   * - ``evt_valid``, ``evt_data``, ``evt_ready``
     - ``clk`` rising
     - 765 (65%)
     - 6,500
   * - ``alert_valid``, ``alert_data``, ``alert_ready``
     - ``clk`` rising
     - 530 (45%)
     - 4,500
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - ``clk`` rising
     - 471 (40%)
     - 4,000
   * - ``tms``, ``tdi``
     - ``tck`` falling
     - 8,000 (40% of ``tck``)
     - 8,000
   * - ``tdo``
     - ``tck`` rising
     - 8,000
     - 8,000
   * - ``rst_n``, ``trst_n``
     - asynchronous
     - at most 1,176 to every register, no hold check
     - 1,176

The modes differ in their case analysis:

- func holds ``test_mode`` and ``scan_en`` at 0.
- shift holds ``test_mode`` at 1 and times ``scan_en`` as an input on the 10 ns clock.
- mbist holds ``test_mode`` and ``scan_en`` at 0, and the BIST select of every SRAM wrapper at 1.

The shard's ports are registered on both sides, and each has 60% of the period outside (706 ps, and 6,000 ps in shift).
They matter only to a user of the shard's own views.

Reset
-----

Each clock domain has its own reset, and neither resets the other.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Asserted
     - Released
     - Resets
   * - ``rst_n``
     - ``clk``
     - asynchronously, ``evt_ready`` and ``alert_valid`` fall at once
     - at any time, through a two-flop synchronizer
     - every ``clk`` register of the top and the shards, the configuration registers and the MBIST engines
   * - ``trst_n``
     - ``tck``
     - asynchronously, or by ``tms`` high for five rising edges of ``tck``
     - at any time
     - the test access port only, which selects IDCODE and clears MBIST_CTRL

``clk`` must run while ``rst_n`` is low, because the registers behind the synchronizer have synchronous reset.
The reset path takes two rising edges (the block's reset register, then the logic behind it), and the shortest reset that the bench runs holds ``rst_n`` low for seven.
The block therefore needs at least seven rising edges of ``clk`` with ``rst_n`` low.
After release every SRAM is cleared in 256 cycles, and ``evt_ready`` rises within 270 cycles of the release (269 cycles in simulation), once every shard has returned its credits.
Events in flight and alerts not yet taken are lost.

At power-up the block expects this order:

#. Supply up, with ``rst_n`` and ``trst_n`` low and ``clk`` running.
#. ``trst_n`` released, or held low for as long as test access is not used. The port is then in Test-Logic-Reset and cannot start a memory test.
#. ``rst_n`` released after at least seven rising edges of ``clk``.
#. Traffic from the first cycle in which ``evt_ready`` is high.

A memory test started after a core reset leaves the memories holding its patterns and keeps ``evt_ready`` low, so another core reset must follow it before functional traffic.

Test access
-----------

Test access is on the south edge of ``orchid_top``.
The test access port follows the IEEE 1149.1 state machine with a 4-bit instruction register, and holds no boundary-scan register.
The register layouts are in the Orchid-SLD interface note, section Test access port.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Use
   * - IDCODE
     - 0x1
     - reads 0x1D5C0001, selected after a test reset
   * - MBIST_CTRL
     - 0x2
     - the run bit, whose rising edge starts every memory test engine
   * - MBIST_STATUS
     - 0x3
     - done, busy and one fail bit for each SRAM
   * - BYPASS
     - 0xF and every code not listed
     - one-bit bypass

A memory test runs this way:

#. Load MBIST_CTRL and shift in 1. Every engine (one in the top and one in each shard) starts March C- on all its SRAMs at once, at the core clock.
#. Load MBIST_STATUS and read it until done (bit 0) is set.
#. Read the fail bits (bits 27:2). They are stable before done rises.
#. Assert ``rst_n`` before functional traffic.

A run bit left at 1 across a core reset starts nothing, so a new test needs a 0 and then a 1.

Scan has 20 chains, from ``scan_in[k]`` to ``scan_out[k]``.
Chains 0 to 3 hold the top's own flops, and chains ``4k+4`` to ``4k+7`` pass through ``u_shard<k>`` after a short segment of top flops.
A chain holds at most 1,500 flops.
Patterns are shifted and captured with ``test_mode`` at 1, ``scan_en`` at 1 while shifting, and ``clk`` at up to 100 MHz, which is the only rate that the shift mode times.
ASAP7's scan flop has only an inverting output, so a chain may deliver its input inverted, and the pattern generator needs each chain's parity.

.. list-table:: Scan chains of the final netlist (``make check-scan LEVEL=orchid_top``, release run of commit 9b47fbb)
   :header-rows: 1

   * - Chains
     - Flops
     - Lock-up latches
     - Inverting
   * - 0 to 3
     - 1,450, 1,460, 1,434 and 1,456
     - 9, 5, 11 and 3
     - no
   * - 4 to 13
     - 703 to 706 (46 or 47 top flops, then 657 or 659 in the shard)
     - 1 to 4 each
     - no
   * - 14 to 19
     - 703 to 705 (46 top flops, then 657 or 659 in the shard)
     - 1 or 2 each
     - yes

The lock-up latches (``scan_lockup_*``) are transparent while their clock is low, so each passes its bit half a cycle later and adds no shift cycle.

``make check-scan`` traces every chain on the final netlist and gives its length and parity.
The chain order is in the netlist only, since the flow writes no scan description file.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, at 0.63 V at SS, 0.70 V at TT and 0.77 V at FF (the kit's Liberty).
The top's grid ends in M9 straps under the bumps, and the shard's supply pins are the ends of its M6 straps, which the top's M7 straps meet.

The bumps of each rail stand 50 um apart.
VDD bump columns lie at 12.5 um plus a multiple of 50 um from the die's west edge, and VSS columns 25 um further east, with the rows offset by 25 um as well.
Three 1.6 um M9 straps run under each column, 5 um apart, so a 16 um pad meets all three.
Each bump is taken as a 16 um square pad fed wherever an M9 strap runs under it, and the IR-drop results rest on that model.
A package with smaller pads or fewer bumps must be checked again.

.. list-table:: SRAM power at 850 MHz (Orchid-SLD specification, section Clock and power budgets)
   :header-rows: 1

   * - Macro
     - In the top
     - In each shard
     - In all
     - Power per macro
     - Of which in the fakeram Liberty
   * - ``fakeram_256x64``
     - 2
     - 4
     - 18
     - 3 mW
     - about 2.4 mW
   * - ``fakeram_256x128``
     - 0
     - 2
     - 8
     - 5 mW
     - about 2.4 mW

Sign-off adds the difference (0.6 and 2.6 mW) to each macro, so the 26 SRAMs draw 94 mW in all.

.. list-table:: Power and IR drop of the current design
   :header-rows: 1

   * - Figure
     - Limit
     - Result
   * - Power under the virus workload, TT
     -
     - 123.2 mW at the top, of which 27.85 mW in each shard copy
   * - Static IR drop at virus power, the top's grid
     - 11.97 mV (1.9% of 0.63 V)
     - 9.81 mV on VDD, 9.45 mV on VSS
   * - Static IR drop at 1.25 times virus power, every shard instance with the top
     - 18.9 mV (3% of 0.63 V)
     - 14.78 mV on VDD (``u_shard0``), 14.93 mV on VSS (``u_shard3``)

Event stream
------------

Timestamps count modulo 2^32. The gap from one timestamped event (types 0 to 3) to the next is the difference of their timestamps modulo 2^32, and the true gap must be less than 2^32 us (71.6 minutes).
A feed that can go quiet for longer must send a book-top update as a heartbeat, or reset the block before trading resumes.

What rests on an estimate
-------------------------

- SRAM timing. The fakeram Liberty has only a typical view, so every macro takes a 10% derate, and every timing figure through a macro is an estimate.
- SRAM power. The 3 and 5 mW per macro are assumed figures, and so are the power and IR drop that include them.
- SRAM layout. The macros are empty in the GDS, so DRC and LVS cover none of their contents.
- IR drop. It rests on the pad model above.
- Parasitics. One set of extraction rules serves every corner, so the SPEF has no minimum or maximum RC.
- Clock figures. The insertion delay and the SDC's reference registers belong to one final database, and a new final database changes them.
