Shard routing
=============

The first routes took the shard from its clock tree through global and detailed routing, an ECO on the extracted database and fill, and then through sign-off.
They settled where the SRAMs stand against the M4 tracks and in what order the database, the DEF and the extraction are written.
Every run used 8 threads.

.. image:: routing_shard.png
   :width: 600

Cause
-----

The first detailed route did not converge.
It left 10,768 violations after the first iteration and 1,845 after the eighth, and was stopped there.
A probe of two iterations showed where they were:

::

    Viol/Layer          M2     V2     M3     V3     M4     V4     M5
    Rect Only            0      0      0      0    792      0      0
    Short              578     12    123      4    452    205    554

Four fifths of them lay on the read data pins of three SRAMs (``u_state_ram1``, ``u_order_ram0`` and ``u_order_ram1``).
The fakeram pins are 24 nm squares whose centres stand 60 nm above the macro's origin on the M4 pitch (48 nm).
The floorplan had put the origins on the track grid (12 nm), which left every pin centre 12 nm off its track, so a wire on the track half covered the pin.

With the pins on track, the route came down to 2 violations by the sixth iteration and kept them to the end:

::

    violation type: Metal Spacing
        srcs: inst:u_order_ram3.u_macro net:u_order_ram2.macro_rdata\[0\]
        bbox = (37.8000, 75.1680) - (37.8240, 75.2160) on Layer M4

The lowest pin of the upper macro of each order stack lay 48 nm above the obstruction of the macro below it, where wide metal needs 72 nm.

Sign-off of that route (First routed shard) found three more faults, none of them in the router's own report:

- 20,810 router markers, most of them ``Min_Area`` on M2, and 14,261 DRC markers (13,159 of ``V1.M2.EN.2``). The ECO had written its database after ``extract_parasitics``, which drops the router's patches.
- 5 M2 wire pieces of the database were missing from the GDS. KLayout reads a DEF wire segment by segment, and lost the last segment where it was shorter than half the wire width.
- 16 pins over the 320 ps slew limit at SS. The ECO had repaired timing but not slew.

Fix
---

- The floorplan lowers each macro until its pin centres lie on M4 tracks, and the two macros of a stack stand 0.096 um apart. The touch SRAMs of the top got the same gap.
- The ECO writes its database before it extracts, and so do the routing and finishing stages.
- The ECO repairs slew and capacitance ahead of timing, and removes no buffer, so that every net it changes is on a new or resized cell.
- The GDS reads DEF wires as joined paths.

Figures
-------

Setup is the worst in func mode at SS and hold the worst at FF, both in ps from the extracted database.

=============================== ========== ============ ========== ====== ====== =====
Run                             First iter Router, last Sign-off   DRC    Setup  Hold
=============================== ========== ============ ========== ====== ====== =====
pins off track                  10,768     1,845 (8th)  --         --     --     --
pins on track, stacks abutted   7,876      2            20,810     14,261 +1.7   +14.5
stacks apart, patches kept      8,243      0            0          0      +2.5   +13.5
=============================== ========== ============ ========== ====== ====== =====

Global routing left no overflow in any run, with 22.5% of the M2 to M6 resources used (36.7% of M2).
On the last run, the stages took 2 minutes for the clock tree, 2 for global routing, 20 for detailed routing, 12 for the ECO (41 hold buffers, 95 nets routed again) and 4 for fill, reports and the GDS.
Sign-off then failed the shard on nothing but the pending rows that this run cleared and the record of its figures, with 0.27% of IR drop and 27.4 mW of power.

Not checked
-----------

- The clock reads 286 ps of mean latency at SS and 58 ps of skew between registers on the final shard. The plan gives 240 ps and 30 ps, and the flat check of the hierarchy has to show what that costs at the top.
- ASAP7 has no antenna rules, so the antenna check has nothing to judge.
