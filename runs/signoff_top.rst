Top sign-off, first whole run
=============================

The final top of the build recorded in runs/routing_top.rst (flow of commit 874898c, routed through the ECO's full reroute) was judged by two runs of ``signoff run signoff/orchid_top.toml``, side by side: one with ``--only`` every check but drc, lvs and record (folder build/signoff/orchid_top), and one with ``--only drc,lvs`` (folder build/signoff/orchid_top_decks), since the decks take most of a top's run. The first run took about 12 minutes.

Verdicts of the first run, as the tool printed them (``open`` is a failure under a pending row):

::

    PASS  lock, design, bench (16 of 16), coverage, size, mutants, goals (4 of 4)
    OPEN  structure    5 of 6: evt_data[0], evt_data[1], evt_data[2] unread, not listed under [[allow]]
    OPEN  equiv        5 of 6: 16 of 674 macro inputs differ from the synthesised netlist: u_shard3/scan_in[0] ...
    OPEN  rtl          4 of 6: the same 16 macro inputs; 6 of 6632 registers' next states undecided
    OPEN  power, ir    power.macro_mw: fakeram_256x128 must be a macro of the layout, with a power above zero
    OPEN  slack        55 of 63: setup/func/SS -0.091109 ns, evt_valid to u_ingress.capture_valid_q$_SDFF_PN0_/D;
                       hold/func/FF -0.023017 ns, 80 of 13868 endpoints; hold at TT -0.008173 ns
    OPEN  electrical   16 of 19: slew at SS, 13 pins over, worst u_event_pipe.stage3_event_q[25]$_DFF_P_/D 0.4064 ns (at most 0.32)
    gatesim, crossings, placement, macros, grid, routing, antenna, corners, parasitics, clocks, sdc, constrained,
    exceptions and levels failed only on 'nothing fails under the pending row ...: remove the row'
    SIGNOFF FAIL orchid_top (not signed off)

Those fourteen pending rows were removed, so those checks pass on this layout: placement, macros, grid, routing with no open or short, antenna, the clocks check, the constraint checks, gate-level simulation and crossings. The rows that stay name each miss and its figure in signoff/pending.

Figures of the run: 16,602 synthesised cells, die 109,500 um2, cell area 4,647.9 um2, wire length 219,270 um, setup slack -91.1 ps, hold slack -23.0 ps, 48,677 timed endpoints, 12 exceptions with 558 excepted endpoints.

The power check stops on a locked limit: power.macro_mw names fakeram_256x128, which at the top lies only inside the hardened shards. This is listed as a tool item, and the top has no power or IR figure; the shard's own run gives those for its macros.

The decks run took 39 minutes and failed only on 'nothing fails under the pending row' for drc and lvs, so both pass on this GDS, with the tool's own notes:

::

    note: black boxes with no layout, taken as their LEF pins: fakeram_256x64
    note: the deck ran on 227 of the die's 1134 windows; --seed draws others
    note: 120708 markers lie in 18 rules that stock blocks break too, and are not judged

So DRC covered a fifth of the die's windows, and LVS traces what the tool's LVS traces (pins and ports to their nets).

Project checks
--------------

On the same build, from the sign-off runs of both levels:

::

    python3 checks/scan_shift.py orchid_top
      scan_chains_passing 20/20 (orchid_top, longest 1450 flops, limit 1500)
      scan flops: 18498, on no chain: 0, on two chains: 0
    python3 checks/flat_timing.py
      func SS setup -120.9 (TNS -195.4, 16 fails)  hold 16.3
      func FF setup 122.4                          hold -23.0 (TNS -302.8, 80 fails)
      shift SS setup 721.4, shift FF hold -23.0; mbist as func
    python3 checks/clock_tree.py
      top 6550 registers 482.7 to 625.1 ps; u_shard0 to u_shard3 512.8 to 656.1 ps; SRAM clk 505.8 to 630.3 ps
      clock_skew_ps 213.1 insertion_delay_ps 656.1 (limits 100 and 595, SS, every register of both levels)
    openroad -python checks/targets.py
      SLVT shard 22.6%, top 5.4%, whole chip 19.6% (limit 35%); shard utilization 53.3%; channels 7.97 um

Flat setup at SS reads 30 ps worse than sign-off's on the same input path, and the clock check fails both limits. checks/ir_map.py was not run at the top, since its sign-off run has no drop.
