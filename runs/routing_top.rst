Top routing
===========

The top was routed from its clock tree (commit dfec566) through global and detailed routing, 8 threads.
The first detailed route did not converge, and the second routed clean, but the ECO stage then stopped.

Cause
-----

The first route held 43 to 54 markers from the 7th to the 21st stubborn iteration and was stopped.
A probe of the global-routed database found 56 shard pins on M6 with a top M6 strap of the same layer within 0.2 um, all on the east shards (28 on ``u_shard2``, 28 on ``u_shard3``).
The M6 straps end at the last M5 strap, which in the east gap stood 0.12 um from the shards' west edge:

::

    u_shard2 alert_data[16] M6 244.564 179.84 244.756 179.872 strap 174.12 179.649 244.44 179.937

Fix
---

- The shard grid at the top has a 1 um halo, so the core's M5 and M6 straps stop 1 um off every shard. No shard pin then has a strap of its own layer within 0.9 um.
- The router writes its markers every four iterations, so that a run that does not converge can be read before it ends.

Figures
-------

============================== ============ ============ ========= =========
Run                            Markers, 4th Router, last Setup SS  Hold FF
============================== ============ ============ ========= =========
straps 0.12 um off the shards  --           43 (stopped) --        --
1 um halo                      6            0 (6th)      +3.3 (gr) +12.9 (gr)
============================== ============ ============ ========= =========

Setup and hold in the last row are from the global-route stage (estimated parasitics), after repair.
Global routing left no overflow.

Open
----

- The ECO stage on the clean route stopped in its detailed route with ``[ERROR DRT-1231] Pin u_ingress.g_row[4].row_q[17]$_DFF_P_/D does not have access point``, after it inserted 432 hold buffers (hold at SS was -24.2 ps on the extraction of the route) and routed 887 nets again. Routing again the nets of every cell within 1 um of a new or resized one (commit c63af18, 11,183 nets) stopped on the same pin, so the kept wires are not the cause. The pin loses every access point once the new cells are legalized beside it. A trial that kept one site free on each side of every new cell in legalization stopped on the same pin too, and was not kept. Whether that flop is itself resized by the ECO (a Vt swap in place, between locked neighbours) has not been checked, and is the next thing to read.
- So the top has no final database, GDS or sign-off run yet, and flat timing, the clock check through the hierarchy and the top's IR maps have not run.
- Until commit c9c67b1 the top's stages after the floorplan hashed the database and scripts but not the shard's timing views, so a change of the shard's Liberty alone could leave the clock tree and repairs on older views. Since that commit every stage of the top hashes the views.

Hold margin before routing and the ECO's second route
----------------------------------------------------

Hold on the extraction of the route above read 43 ps worse at SS and 26 ps worse at FF than at global route. A trial (commit 845ca98) gave the top 40 ps of hold margin at the clock tree and global route, and kept 15 ps for the ECO. The clock tree stage then stopped:

::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 16384 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Before that repair, hold after the tree was -71.1 ps at SS and -40.0 ps at FF. The margin went back to 15 ps (commit 874898c), and the ECO on the routed database repairs what routing loses.

The ECO stage (commit 845ca98) now saves its legalized database before its detailed route. If that route stops with DRT-1231, flow/eco_reroute.tcl takes the saved database, removes every signal wire and routes it again from a full global route with the route stage's resources.

Build of commit 874898c
-----------------------

Both levels were built again from a clean build folder at 8 threads (``make final LEVEL=orchid_shard``, then ``make final LEVEL=orchid_top``). The shard came out as signed off before: setup +1.2 ps at SS and hold +14.7 ps at FF after its ECO, and its sign-off run on commit c9c67b1 wrote the same figures to runs/signoff.csv (SIGNOFF PASS).

The top's stages, each line from the stage's own log (``report_corners``, slack in ps, hold with the scan enable free):

::

    6_1_cts   after the tree   SS setup -1.7 hold -71.1   FF hold -40.0
              7676 hold buffers
              after repair     SS setup +7.5 hold +18.7   FF hold +10.7
    6_2_grt   after repair     SS setup +6.7 hold +24.4   FF hold -39.5 (total -135.5)
              0 overflow, 264,918 um of global wire
    6_3_route routed           SS setup +4.8 hold -22.6   FF hold -2.8 (total -5.1)
              0 markers after the 6th iteration, 1 h 15 min

The hold of -39.5 ps at FF after the global route's repair was read on the global route that the stage updates incrementally. A session that routed the same database globally from scratch (a diagnosis script, not committed) read -2.5 ps at FF, worst from ``u_ingress.channel_event_q[44]`` to ``u_ingress.g_row[7].row_q[44]``, and +35.8 ps at SS, and the extraction of the detailed route read -2.8 ps at FF. The large figure is taken as an artefact of the incremental global route's estimate; it was not traced further.

On the extraction of the route, the top's registers reach the clock at 493.0 to 547.1 ps at SS (mean 521.2) and 302.8 to 342.9 ps at FF.

The ECO then inserted 221 hold buffers (243 new or resized cells) and routed 7,445 nets again.

Its incremental detailed route stopped again, in its 2nd iteration, 58 minutes in, on another flop of the same kind:

::

    [INFO DRT-0199]   Number of violations = 1047.
    [INFO DRT-0195] Start 2nd optimization iteration.
    [ERROR DRT-1231] Pin u_ingress.g_row\[2\].row_q\[65\]$_DFF_P_/D does not have access point

Both stops are on the D pin of a row flop in ``u_ingress`` (``g_row[4].row_q[17]`` on the first build, ``g_row[2].row_q[65]`` here). In this netlist such a D pin is driven by an inverter that feeds the same bit of eight rows. The stage then went on as flow/eco_reroute.tcl: 21,715 nets lost their wires (the other 7,445 had lost them in the ECO), and a full global route of the ECO's database left no overflow (8.92% of resources used).

The full route ended with no marker after its 6th iteration (1 h 25 min), and the final stage, GDS and picture followed (runs/routing_top.png, from ``build/orchid_top/6_final.png``). Timing of the final database (``build/orchid_top/6_final_timing.txt``):

::

    func SS setup -89.5 ps (total -89.5) hold 16.3 ps (total 0.0)
    func FF setup 139.6 ps (total 0.0) hold -23.0 ps (total -302.8)
    shift SS setup 468.7 ps (total 0.0) hold 16.3 ps (total 0.0)
    shift FF setup 786.6 ps (total 0.0) hold -23.0 ps (total -302.8)
    SS clock clk: 6550 registers, latency 551.3 mean, 515.2 to 584.7
    FF clock clk: 6550 registers, latency 343.9 mean, 318.0 to 363.0

So the second route undid the ECO: it was timed after the ECO had repaired hold on the first route's extraction, and every net, the clock nets too, took new wires. The top's clock mean arrival rose from 521.2 to 551.3 ps at SS, hold at FF went back to -23.0 ps, and setup at SS fell to -89.5 ps. The worst setup path is the input ``evt_valid`` to ``u_ingress.capture_valid_q``: three of the ECO's hold buffers (``hold15264`` to ``hold15266``) and the input buffer drive long wires (slews of 50 to 97 ps), and the input's budget counts from ``u_ingress.g_row[1].row_q[47]``, whose clock, behind a row clock gate, arrives 90 ps after the capture register's.

Open
~~~~

- The top's final database misses setup at SS by 89.5 ps and hold at FF by 23.0 ps. A second ECO round on this routed database (timing repair on its extraction, then an incremental route) is the next step; it was not run, since each route of the top takes over an hour. The full route of flow/eco_reroute.tcl is a fallback that costs the ECO's repairs, and the cause of DRT-1231 on the row flops' D pins is still not known.
