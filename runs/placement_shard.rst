Shard placement on the first RTL
================================

The first shard runs on the full RTL (``DECAY_MULS = 4``, 31,514 cells after synthesis) went through placement at SS with the flow's SDC.
They settled how setup is repaired after placement and set the shard outline.

Cause
-----

The first repair left the functional paths 160 ps short.
The worst path started at a register of the decay multiplier operands, whose QN drives a Booth partial-product row:

::

     7   17.0  209.0  168.2  168.2 v u_state.factor_volumes_q[54]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     9   17.5  293.8  202.4  392.2 ^ _33103_/Y (INVx1_ASAP7_75t_R)
   ...
                            -161.6   slack (VIOLATED)

Two things held the repair back.

- ``SDF*`` was in the resizer's dont-use list, as it is in synthesis, so none of the 2,988 swapped-in SDFHx1 flops could be sized up.
- The flow reads the SDC without a mode, which times ``scan_en`` at the core period with 706 ps outside the block. Its tree of 3,000 loads cannot make the remaining 470 ps, and repair spent its passes there (2,611 violating endpoints, most of them SE pins).

Fix
---

- OpenROAD may now size SDFH flops. None of them can stand in for a flop without scan, so the swap stays one way.
- Setup is repaired with ``scan_en`` and ``test_mode`` held at 0, which is functional operation. The 10 ns shift clock leaves the enable tree over 3 ns of slack.
- Timing-driven global placement keeps none of its trial buffers, which had strung ``scan_en`` into a chain of repeaters.
- The outline was set from the placed area at 52% (Orchid-SLD floorplan, section Shard).

Figures
-------

Slack is the worst setup slack in ps at SS, with ideal clocks.

======================================= ============== =========== ======== ======== ==========
Run                                     Outline (um)   Utilization func WNS func TNS flow WNS
======================================= ============== =========== ======== ======== ==========
repair_design only                      157.0 x 112.1  58%         -28.4    -139     -719.6
repair_timing in flow mode, SDFH fixed  157.0 x 112.1  58%         -161.6   -8,320   -161.6
SDFH sized, setup repaired in func      157.0 x 112.1  58%         -2.0     -3.8     -615.8
outline from the placed area            165.6 x 118.3  52.0%       +0.8     0        -553.6
second repair after legalization        165.6 x 118.3  52.0%       +2.5     0        -553.6
======================================= ============== =========== ======== ======== ==========

The shift and mbist modes follow func, with 3,183 ps and 2.5 ps to spare in the last run.
The worst path of the last run runs from ``u_state.factor_volumes_q[52]`` through a Booth row of decay multiplier 2 to ``partial1_q[27]``, 26 cells deep. Its first three cells, the operand register and a buffer and an inverter that fan it out to the Booth selects, take 313 ps of the 1,099.
A global route of the last placement, run only for this record, reported no overflow (19.7% of the M2 to M6 resources used).

Not checked
-----------

- Hold and clock skew, since no clock tree is built yet. Hold slack with ideal clocks is 13.8 ps.
- The flow-mode figure is still 554 ps short, all on ``scan_en`` to SE pins. It matters only if the flow's own reading of the SDC is to close setup too.
- Routing, DRC and IR drop.
