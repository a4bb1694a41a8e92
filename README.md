# Orchid-SLD

Orchid-SLD is the layering detector of a market-surveillance ASIC, built in ASAP7 at 850 MHz.
It takes one 128-bit order-book event per cycle on a valid/ready stream, keeps the touch of 512 instruments and exponentially decayed cancel and fill volumes for every participant-instrument key, and raises a 64-bit alert when a participant's cancels on one side turn layered against fills on the other.
The top level, `orchid_top`, parses and weights events, hashes keys to four hardened copies of the shard partition, `orchid_shard`, and merges their alerts.
Each shard holds 1,024 live-order records and 512 keyed-state entries in six SRAMs, so the design has 26 SRAM macros in all.

![Routed top level of the build of the layout inputs of commit cc3357d, whose figures the table gives: four mirrored shards around the central column, the M8 and M9 straps of the power grid drawn over them](runs/scan_slew_top.png)

**Status: both levels end in SIGNOFF PASS on the build of the layout inputs of commit cc3357d, whose figures the table gives. The design is not signed off as the requirements define it: the project's checks miss the clock skew through the hierarchy (115.5 ps against 100 ps).** The shard passes 28 checks with setup +22.6 ps at SS, hold +14.2 ps at FF and clock slew 50.3 ps; the top passes 29 with setup +38.0 ps at SS, hold +14.3 ps at FF, clock slew 53.7 ps and IR drop 9.80 mV (runs/scan_slew_repair.rst). On the two sign-off runs the project's checks read the clock skew through the hierarchy at 115.5 ps (insertion 411.1 ps), flat timing with setup +34.5 ps at SS and hold +14.2 ps at FF in every mode, all 20 scan chains shifting, IR drop through the hierarchy of 14.50 mV on VDD and 13.87 mV on VSS at 1.25 times virus power (18.9 mV allowed), 123.58 mW under the virus workload, and the SLVT, utilization, channel-width and SRAM power targets met. The floorplan check passes all ten items at the top's global route and on its last database before fill. `make signoff` has not been run as one command from a clean checkout on this flow; its steps ran one by one in a build folder that started empty.

**The flow** copies clock gates per group of registers at both levels, splits a group while its registers spread over more than 50 um, and lets every copy drive its registers without the tree builder's levels (runs/clock_gates.rst, runs/rtl_repairs.rst, runs/top_gate_trees.rst). It balances the top against the shards' measured register latency, gives registers on upper clock-tree nets a leaf buffer of their own and keeps a delay buffer at a shard's clock pin only where it brings the shard nearer the target (runs/clock_leaves.rst). It orders the scan chains after the tree with lock-up latches, keeps the top's channels for crossing-net repeaters at placement and again after the tree stage, and joins the ingress hold buffers, the port input buffers and the lock-up latches to their fences after the tree (runs/capture_fence.rst). The clock trunk runs from a buffer at the clock pin through a repeater halfway to the root, on a non-default rule of default width and double spacing (runs/trunk_default_width.rst); the ECO rounds route again the nets whose wire is cut inside their own pin (runs/drt1231.rst). The trunk round and the via-end step that the earlier double-width trunk needed (`flow/eco_trunk.tcl`, `flow/eco_via_ends.tcl` with `flow/via_ends.tcl`) stay in the tree outside the flow and CI; the Makefile of commit 0f7eb10 runs them as the top's stages 6_7_trunk and 6_8_ends. The tree stage of both levels repairs slew and load after the scan ordering, on the placement estimate, so the links that the ordering makes or lengthens meet the limits before the global route (runs/scan_slew_repair.rst).

**RTL freeze** is declared at commit 0406ecd. After freeze, commit f0cc880 changed the shard's `DECAY_MULS` default from 4 to 2, for the review after the first full pass (doc/design_review.rst, rows C2 and C12): the plan sets the sizing parameter nearest the planned 24,000 cells, synthesis gave 23,826 shard cells at two against 31,514 at four, and the requirements allow a single key every sixth cycle at two multipliers (runs/synthesis.rst). The same commit brought the revised locked limits, with a hot-key goal of 6,000 cycles for 1,000 events and die-area goals for both levels. Areas of the final databases (`make check-targets`, build of the layout inputs of commit cc3357d): the shard holds 3,398 um2 of cells and 5,618 um2 of SRAM macros in a 156.546 x 112.32 um outline, and the top 4,004 um2 of cells, 1,404 um2 of SRAM macros and four shards in 401.004 x 250.64 um. Later RTL changes need a reason from a report, a review or a failing test. Commits bb4b59d, fac26d1 and fec0736 changed the RTL after freeze to mend three faults, each shown by a bench test that fails on the earlier RTL (runs/rtl_repairs.rst). Commit 67169d7 corrected a comment of the event pipe; synthesis gives the same netlist at both levels.

## Targets and results

Each row gives the latest figure of its target, with the run and commit that made it. The figures of both levels and those through the hierarchy come from the build of the layout inputs of commit cc3357d (runs/scan_slew_repair.rst), both levels laid out from an empty build folder, and from their sign-off runs. Earlier figures are in runs/index.rst and the run records.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock 850 MHz, setup at SS (func and mbist) | 0 ps at 1,176 ps, 35 ps uncertainty | shard +22.6 ps; top +38.0 ps | sign-off's slack check of each level | cc3357d |
| Hold at SS, TT and FF | 0 ps, 8 ps uncertainty | shard +14.2 ps at FF; top +14.3 ps at FF, +18.9 ps at TT | same | cc3357d |
| Scan shift clock 100 MHz | 0 ps at 10 ns | shard +3,143.6 ps at SS; top +479.6 ps at SS | same | cc3357d |
| Event rate, power virus | 1,000 cycles for 1,000 events | 1,000 | sign-off's bench check at both levels | cc3357d |
| Event rate, one shard, every event alerting | 2,000 cycles for 1,000 events | 1,980 | same | cc3357d |
| Event rate, one key | 6,000 cycles for 1,000 events | 5,902 | same | cc3357d |
| Alert latency | 18 edges | 18 | same | cc3357d |
| Cells after synthesis | shard 48,000, top 30,000 | shard 23,820, top 16,894 own cells | sign-off's size check | cc3357d |
| Die area, shard | at most 18,100 um2 | 17,583 um2 (156.546 x 112.32 um) | sign-off's goals check | cc3357d |
| Die area, top | at most 102,700 um2 | 100,508 um2 (401.004 x 250.64 um, 1.600:1) | same | cc3357d |
| Shard utilization | 52% (50 to 54%) | 53.4% in sign-off's count | `checks/targets.py` | cc3357d |
| SLVT share | at most 35% | shard 23.0%, top 9.1%, whole chip 20.7% (125,835 cells) | `checks/targets.py` | cc3357d |
| Channels between shards | at most 10 um, for wires | 7.97 um, and only repeaters of crossing nets in them (296 and 174 cells); repeated nets within 124.0 ps (west) and 246.4 ps (east) of slew at SS against 320 ps, at global route and on the last database before fill | `flow/check_floorplan.py` on the top's global-route and slew-round databases, 10 of 10 items at each | cc3357d |
| Hold buffers | (a third of the top's own cells in the first pass) | shard 575 at the clock tree, 169 at global route and 11 in the ECO, with 14 lock-up latches; top 1,088, 27 and 52, with 70 lock-up latches (7,474 in the first pass) | the flow's logs (runs/scan_slew_repair.rst) | cc3357d |
| Clock skew through the hierarchy | 100 ps at SS | 115.5 ps, missed, on the pair from the event pipe's tick register `u_event_pipe.stage4_tick_q` to the clock pin of the command-queue output gate copy `g_lane[0].u_cmd_queue.u_output_gate.cell_copy3`, whose registers stand one gate delay behind it; all registers of both levels lie within 306.4 to 411.1 ps (104.7 ps of spread without pessimism removal) | `checks/clock_tree.py` on the sign-off runs | cc3357d |
| Clock insertion delay through the hierarchy | 595 ps at SS | 411.1 ps, met | same | cc3357d |
| Clock inside the shard | 240 ps latency, 30 ps skew (plan) | 236.3 ps mean latency, 46.1 ps skew | sign-off's clocks check of the shard | cc3357d |
| Flat timing of both levels | 0 ps, SS and FF, every mode | setup +34.5 ps at SS, hold +14.2 ps at FF, shift +700.8 ps at SS, every mode met | `checks/flat_timing.py` on the sign-off runs | cc3357d |
| Static IR drop, shard's share | 0.5% at virus power (3.15 mV) | 1.80 mV (0.29%) at 27.80 mW | sign-off's ir check of the shard | cc3357d |
| Static IR drop, top's grid | 1.9% at virus power (11.97 mV) | 9.80 mV (1.55%) | sign-off's ir check of the top | cc3357d |
| Static IR drop at 1.25 times virus power, each shard instance with the top | 18.9 mV per rail | 14.50 mV on VDD (u_shard0), 13.87 mV on VSS (u_shard3) | `checks/ir_levels.py` on the sign-off runs | cc3357d |
| SRAM power in the virus run | at least 3 mW (256x64) and 5 mW (256x128) | 3.018 mW and 5.023 mW at least | `checks/ir_map.py` on both sign-off runs | cc3357d |
| Timing after the last grid change | setup and hold met | neither grid changed since release 1.0; met at both levels (rows above) | sign-off's slack check | cc3357d |
| Slew, capacitance and fanout | slew at most 320 ps, clock slew 60 ps | both levels pass; worst data slew 310.4 ps in the shard and 286.0 ps at the top at SS; clock slew 50.3 ps in the shard, 53.7 ps at the top | sign-off's electrical and clocks checks | cc3357d |
| Scan chains | at most 1,500 flops | shard 649 to 671 flops, 14 lock-up latches; top 1,426 to 1,464 in chains 0 to 3, 126 lock-up latches in all; all 20 chains shifting | `checks/scan_shift.py` at both levels | cc3357d |
| DRC and LVS | no class of error beyond a stock block's | both levels pass (the deck on 39 of the shard's 192 windows and 214 of the top's 1,066, as sign-off draws them); no routing marker | sign-off's drc, lvs and routing checks | cc3357d |
| Power under the virus workload | (estimate) | shard 27.80 mW; top 123.58 mW with the four copies (top 12.36 mW) | sign-off's power check; `checks/virus.py` | cc3357d |
| Whole sign-off run | SIGNOFF PASS at both levels | shard SIGNOFF PASS (28 checks), top SIGNOFF PASS (29 checks) | sign-off runs of the build of the layout inputs of commit cc3357d | cc3357d |

## Building

The project needs the machine's `signoff` command (the project's sign-off), OpenROAD with OpenSTA, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3 and the ASAP7 platform at `$FLOW_HOME/platforms/asap7`.
Only a run of `signoff` that ends in SIGNOFF PASS at both levels is signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: generated cases, model tests, four-state reset check, sign-off's function checks at both levels, the shard flow to placement with its floorplan check, and early sign-off at both levels |
| `make cases` | regenerates the bench's stimulus and expected alerts from the reference model |
| `make place LEVEL=orchid_shard` | synthesis, floorplan, power grid, scan and placement of one level |
| `make shard-views` | the shard's abstract and timing views for the top |
| `make signoff` | both levels to GDS, sign-off of both, and the project's own checks |
| `make check-scan`, `check-flat`, `check-targets`, `check-ir`, `check-ir-levels`, `check-ir-top`, `check-virus` | the project's own checks of what sign-off does not measure (doc/checks.rst); `check-ir-levels` adds each shard copy's drop to the top's at its pins, `check-ir-top` is the older stand-in, kept for grid trials, and `check-virus` gives the power-virus record |
| `make views` | the hand-off views of both levels (GDS, LEF, Liberty, netlist, SPEF and a standalone SDC for each mode) in build/views |

Results go to `build/`, which should be a link to a folder outside the checkout.
A stage runs again only when the content of one of its inputs changes.

## Documents

- doc/spec.rst: the specification, with the arithmetic, pipeline, hazards, floorplan and clocking
- doc/interface.rst: ports, layouts, registers and the outcome wherever requests meet
- doc/design_review.rst: the plan review and the review after the first full pass, with the test or run that covers each finding
- doc/floorplan.rst: the derivation of both outlines, macros, pins and grid
- doc/integration.rst: what chip integration must provide
- doc/checks.rst: the project's own checks
- runs/: the table of runs and a record of each run that decided something

## Closed and open

Closed:

- the specification, interface note, plan review and reference model, with the model's own tests
- the RTL of both levels with all 26 macros, and a self-checking bench of twelve runs that passes on the RTL, with coverage and mutants in CI
- a probe of every decay table entry at the end of bench run `ticks`, which fails on an entry one unit off (doc/checks.rst, section Decay table entries)
- RTL freeze, and after it the resize of the shard to two decay multipliers (commit f0cc880)
- constraints for the func, shift and mbist modes at both levels
- the top's floorplan at 1.6:1 within its area goal, with the channels kept for wires
- the top's clock trunk split at the column's centre, insertion through the hierarchy within 595 ps, and scan chains ordered after the tree with 65 lock-up latches
- the top's grid strengthened where sign-off's analysis draws the shards' current, with timing met after the change (runs/top_grid.rst)
- flat timing of both levels in every mode, the IR check through the hierarchy, the scan shift simulation through every chain (4 in the shard, 20 at the top), the SLVT share and the SRAM power floors
- the power-virus record (runs/virus.rst), the IR hot spots (runs/ir_hot_spots.rst), the hand-off views under `make views` with an SDC that stands alone, and the integration notes
- the cause of the DRT-1231 stops in incremental routes (runs/drt1231.rst)
- the shard's scan chains ordered after its tree with 13 lock-up latches, and its ECO routing again the nets whose wire is cut inside their own pin (incremental route clean, build of commit 5250955)
- clock gates copied per group of at most 16 registers ahead of the tree at both levels, and the shard's copies driving their registers straight (shard clock skew 46.1 ps in sign-off, against 56.9 ps)
- the top's placement stage that clears its channels of netlist cells: the floorplan check passes at the top's placement (runs/clock_gates.rst)
- the top's ECO routes without DRT-1231: in the build of commit f194b60 both incremental routes ran clean with the cut-pin search of commit 47dc776 (runs/drt1231.rst)
- the top's clock slew: registers on upper tree nets get a leaf buffer of their own, and sign-off's clocks check passes at the top (24.3 ps, build of commit f194b60)
- the delay chain at a shard's clock pin keeps a buffer only where it brings the shard nearer the target: all four shards' registers now lie within 6 to 14 ps of the top's target, and the registers of both levels within 306.7 to 409.9 ps in the extracted flat session
- the port-register fences after the tree: the ingress hold buffers, the port input buffers and the lock-up latches join their fences, and the capture fence grows to hold them (runs/capture_fence.rst)
- three faults of the RTL after release 1.0 (long gaps between events, the MBIST_CTRL update edge, the fail bits across a core reset), each mended with a bench test that fails on the earlier RTL, and the shard laid out again and signed off on the mended RTL (runs/rtl_repairs.rst)
- the top laid out again on the mended RTL and signed off (SIGNOFF PASS, runs/rtl_repairs.rst)
- the shard's clock slew: a clock gate copy's group is split while its registers spread over more than 50 um (51.2 ps in sign-off, 93.2 ps before)
- the top's gate copies driving their registers without the tree builder's levels, and its tree stage clearing the channels of the cells that it places (runs/top_gate_trees.rst)
- the clock trunk at default width with a repeater halfway: the top signs off without the width-rule markers, the trunk round and the via-end step (SIGNOFF PASS, build of the layout inputs of commit ee27a1c, runs/trunk_default_width.rst)
- the slew of the scan links that the tree stage's ordering makes or lengthens, repaired in that stage at both levels: the floorplan check passes all ten items at the top's global route and on its last database before fill (build of the layout inputs of commit cc3357d, runs/scan_slew_repair.rst)

Open (in `signoff/pending` with its figure and cause):

- the clock skew through the hierarchy: 115.5 ps against 100 ps on the signed-off top, on the pair from the event pipe's tick register `u_event_pipe.stage4_tick_q` to the clock pin of the command-queue output gate copy `g_lane[0].u_cmd_queue.u_output_gate.cell_copy3`, with the registers of both levels within 306.4 to 411.1 ps (runs/scan_slew_repair.rst)

Not done:

- `make signoff` has not been run as one command from a clean checkout on this flow. Its steps ran one by one on the layout inputs of commit cc3357d in a build folder that started empty: `make final` of the shard, `make shard-views` and `make final` of the top at twelve threads, then both sign-off runs and the project's checks. Stages are stamped by the content of their inputs.
- An ECO round of the top with its incremental route takes about an hour at twelve threads (runs/scan_slew_repair.rst), and the route's second pass barely lowers the markers before the third clears most of them. The top's build from its floorplan stage to its GDS took 4 hours 30 minutes at twelve threads, and the shard's from synthesis 50 minutes.
- The lock-up latch is the kit's DLLx1 placed by the flow, not a wrapper in the RTL as the plan states.
- DRC runs on a fifth of each level's windows, as sign-off draws them, and LVS traces the metal to the cells' pins, since the kit has no LVS deck.
