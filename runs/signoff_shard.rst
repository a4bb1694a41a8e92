Shard sign-off
==============

The whole sign-off run of the shard, ``signoff run signoff/orchid_shard.toml --record``, on the shard routed with the clock tree of commit d545a0f (``make final LEVEL=orchid_shard``, 8 threads for the routing stages, 4 for the reports).
It is the first run at this level in which every check passed, and it wrote the shard's row of ``runs/signoff.csv``.
The ECO of commit c63af18, which routes again the nets of every cell within 1 um of a new one, gave a second run with the same verdicts: setup +1.21 ps at SS, hold +14.7 ps at FF, 27.43 mW, and it renewed the record.
The routed layout is the picture in ``routing_shard.png``.

Verdicts, as the tool printed them:

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        15 of 15 items passed, 19 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 37 s
    PASS  placement    4 of 4 items passed, 38 s
    PASS  structure    6 of 6 items passed, 39 s
    PASS  coverage     3 of 3 items passed, 49 s
    PASS  grid         7 of 7 items passed, 65 s
    PASS  crossings    6 of 6 items passed, 100 s
    PASS  macros       11 of 11 items passed, 117 s
    PASS  equiv        6 of 6 items passed, 117 s
    PASS  electrical   19 of 19 items passed, 129 s
    PASS  parasitics   3 of 3 items passed, 131 s
    PASS  corners      14 of 14 items passed, 135 s
    PASS  slack        54 of 54 items passed, 137 s
    PASS  mutants      2 of 2 items passed, 155 s
    PASS  lvs          7 of 7 items passed, 177 s
    PASS  clocks       15 of 15 items passed, 274 s
    PASS  exceptions   3 of 3 items passed, 274 s
    PASS  constrained  26 of 26 items passed, 274 s
    PASS  sdc          29 of 29 items passed, 274 s
    PASS  rtl          7 of 7 items passed, 326 s
    PASS  routing      6 of 6 items passed, 392 s
    PASS  gatesim      24 of 24 items passed, 398 s
    PASS  drc          3 of 3 items passed, 436 s
    PASS  power        3 of 3 items passed, 446 s
    PASS  ir           2 of 2 items passed, 515 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS orchid_shard: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Figures
-------

================================ ============ =================================
Figure                           Value        Limit or budget
================================ ============ =================================
Setup, func and mbist, SS        +0.35 ps     0
Setup, shift, SS                 +3,155 ps    0
Hold, FF (all modes)             +15.0 ps     0 (repair margin 15 ps)
Hold, SS                         +35.8 ps     0
Mean clock latency, SS           274.2 ps     240 ps (plan's share in the shard)
Clock skew, SS                   47.9 ps      30 ps (plan's share in the shard)
Port skew, SS                    34.9 ps      58.8 ps (5% of the period)
Clock slew                       44.2 ps      --
Power, virus                     27.43 mW     --
of which SRAMs                   22.13 mW     --
IR drop, virus                   1.74 mV      0.5% (3.15 mV)
Cell area                        4,411 um2    --
Utilization (sign-off's count)   53.3%        52% target, 50 to 54%
Router markers                   0            0
================================ ============ =================================

Not checked
-----------

- Setup at SS has 0.35 ps to spare. Flat timing at the top reads the shard inside the hierarchy and is the check of what this leaves.
- The DRC deck ran on 41 of the 204 windows of the die, as the tool chooses, and 12,642 markers lie in rules that the tool does not judge.
- ASAP7 has no LVS deck: the tool traced metal and vias to the cells' pins and extracted no devices.
- Equivalence rests on 20,000 random cycles for 456 of its 10,700 compare points.
- The SRAM timing views are typical only, so paths through them are estimates at SS and FF.
- The shard's own latency (274 ps) and skew (48 ps) exceed the plan's shares of 240 ps and 30 ps; the budget that binds is the one through the hierarchy, which the flat clock check measures.

IR maps
-------

``python3 checks/ir_map.py build/signoff/orchid_shard`` on the sign-off run of commit c9c67b1 (the same figures as 8147517) drew runs/ir_shard_vdd.png and runs/ir_shard_vss.png. Its own lines:

::

    VDD: 310141 pins
      hot spot 1: 1.74 mV (0.28%) at (117.7, 46.2) um, near clkbuf_leaf_73_clk_regs, clkbuf_1_0__f_clk, nearest macro u_state_ram1.u_macro at 30.9 um
      hot spot 2: 1.53 mV (0.24%) at (20.4, 116.9) um, near FILLER_428_357, nearest macro u_order_ram0.u_macro at 23.3 um
      hot spot 3: 1.53 mV (0.24%) at (20.4, 74.8) um, near FILLER_272_357, nearest macro u_order_ram1.u_macro at 23.3 um
    VSS: 310141 pins
      hot spot 1: 1.57 mV (0.25%) at (117.8, 116.6) um, nearest macro u_state_ram1.u_macro at 42.9 um
      hot spot 2: 1.47 mV (0.23%) at (20.2, 117.2) um, near sram_clock_0, nearest macro u_order_ram0.u_macro at 23.8 um
      hot spot 3: 1.44 mV (0.23%) at (20.4, 75.1) um, nearest macro u_order_ram0.u_macro at 23.6 um
    pass: u_order_ram0.u_macro: 2.418 mW Liberty + 0.6 mW added = 3.018 mW (at least 3)
    pass: u_state_ram1.u_macro: 2.424 mW Liberty + 2.6 mW added = 5.024 mW (at least 5)

Every one of the six SRAMs passes its floor (3.018 to 3.022 mW for the order RAMs, 5.024 and 5.026 mW for the state RAMs). The hot spots lie on the rows' rails beside the macro channels, well under the shard's 0.5% share.
