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
