# Orchid-SLD

Orchid-SLD is the layering detector of a market-surveillance ASIC, built in ASAP7 at 850 MHz.
It takes one 128-bit order-book event per cycle on a valid/ready stream, keeps the touch of 512 instruments and exponentially decayed cancel and fill volumes for every participant-instrument key, and raises a 64-bit alert when a participant's cancels on one side turn layered against fills on the other.
The top level, `orchid_top`, parses and weights events, hashes keys to four hardened copies of the shard partition, `orchid_shard`, and merges their alerts.
Each shard holds 1,024 live-order records and 512 keyed-state entries in six SRAMs, so the design has 26 SRAM macros in all.

![Placed top level: four mirrored shards around the central column with the touch SRAMs](doc/images/orchid_top_place.png)

**Status: not signed off.** The shard passes a whole sign-off run (SIGNOFF PASS, 28 checks, runs/signoff_shard.rst and runs/eco_top_second.rst), run again on 2026-12-23 on its GDS as streamed again at commit d679347, with the same figures. The top is routed to GDS with no router marker and no open net. A whole sign-off run of its final database of commit 377c84d, every check (runs/eco_top_second.rst), ends SIGNOFF OPEN with 26 checks passed, the decks among them: setup and hold are met at every corner (setup +9.6 ps at SS, hold +2.8 ps at FF), but 6 pins break the slew limit, so electrical stays open, and power, IR and the record have no figure. That final takes a second ECO round that only swaps threshold voltages on the routed database: hold is repaired by clock skew, with 13 clock cells ahead of the row clock gates' registers in the SLVT flavour and 3 register-tree buffers of the top in the RVT flavour. Every round that added cells to the top stopped in routing. The power and IR checks stop on the locked SRAM power limit (a tool item), and the project's own stand-in reads 6.31 mV (1.00%) of drop at the top on the build of commit 377c84d. The decks ran on 227 of the die's 1,134 windows for DRC. A trial slew round that routed the top again (commit b03aafa) cured those 6 pins but left one worse, on a repair buffer's net across the west channel, and is not in the flow. Flat timing of both netlists meets hold (+2.8 ps at FF) and misses setup by 18.4 ps at SS on the input path, and the clock spread through the hierarchy is 256.3 ps against 100 ps.

**RTL freeze** is declared at commit 0406ecd. Placed areas (`make check-targets` on the placed databases of 8147517): shard cells 4,169 um2 and SRAM macros 5,618 um2 in a 165.6 x 118.3 um outline (19,580 um2, 52.0%); top cells 3,636 um2, SRAM macros 1,404 um2 and four shards of 19,580 um2 in 417.1 x 262.5 um. Later RTL changes need a reason from a report, a review or a failing test.

## Targets and results

Figures are from the run and commit named in each row. A dash means that the figure has not been measured yet.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock, SS, setup | 1176 ps | shard +2.5 ps, top +6.6 ps, placed, ideal clocks | `make place` at each level, runs/placement_shard.rst, runs/placement_top.rst | 381a589 |
| Scan shift clock | 10 ns | shard +3,183 ps, top +684 ps, placed | same | 381a589 |
| Core clock, SS, setup, sign-off | 1176 ps | shard +0.35 ps | `signoff run signoff/orchid_shard.toml`, runs/signoff_shard.rst | 8147517 |
| Hold, 8 ps uncertainty, SS and FF | 0 ps | shard +15.0 ps at FF; top not signed off | same | 8147517 |
| Hold, 8 ps uncertainty, SS and FF, top | 0 ps | top +2.8 ps at FF, +14.2 ps at TT, +23.6 ps at SS; not signed off (slew) | `signoff run signoff/orchid_top.toml --only` all but the decks and the record, runs/eco_top_second.rst | 377c84d |
| Top, routed, before its ECO | setup and hold 0 ps | setup +4.8 ps at SS, hold -22.6 ps at SS and -2.8 ps at FF, on the route's extraction | `make route LEVEL=orchid_top`, runs/routing_top.rst | 874898c |
| Top, final, sign-off | setup and hold 0 ps | setup -91.1 ps at SS, hold -23.0 ps at FF and -8.2 ps at TT | `signoff run signoff/orchid_top.toml --only` all but the decks, runs/signoff_top.rst | c07ed9c |
| Top, second ECO round, first version, sign-off | setup and hold 0 ps | setup +21.1 ps at SS, hold -23.2 ps at FF and -8.4 ps at TT, 6 slew misses, on a database with 10 open nets | same, runs/eco_top_second.rst | d679347 build, stage of this commit before its reroute |
| Top, final, second ECO round (flavour swaps only), sign-off | setup and hold 0 ps | setup +13.3 ps at SS, hold -0.35 ps at FF on 1 endpoint, +14.2 ps at TT; 6 slew misses | `signoff run signoff/orchid_top.toml --only` all but the decks and the record, runs/eco_top_second.rst | 207dd02 |
| Top, final, second ECO round with launch-side swaps, sign-off | setup and hold 0 ps | setup +9.6 ps at SS, +118.0 ps at TT, +172.5 ps at FF; hold +2.8 ps at FF, +14.2 ps at TT, +23.6 ps at SS; 6 slew misses | same | 377c84d |
| Top, final, whole sign-off run | SIGNOFF PASS | SIGNOFF OPEN, 26 checks passed; open: electrical (6 slew pins), power and ir (tool item), record | `signoff run signoff/orchid_top.toml`, runs/eco_top_second.rst | 377c84d build, 3b13383 |
| Top, trial slew round, whole sign-off run | SIGNOFF PASS | setup +18.5 ps at SS, hold +6.7 ps at FF; 1 slew pin at 0.744 ns at every corner; not in the flow | same, in a separate work tree | b03aafa |
| Event rate, power virus | 1,000 cycles for 1,000 events | 1,000 | `signoff run --only bench` | d5a4db7 |
| Event rate, one shard, every event alerting | 2,000 cycles | 1,980 | same | d5a4db7 |
| Event rate, one key | 3,000 cycles | 2,961 | same | d5a4db7 |
| Alert latency | 18 edges | 17 | same | d5a4db7 |
| Shard utilization | 52% | 52.0% | `make check-targets` | 381a589 |
| Channels between shards | at most 10 um | 7.97 um | same | 381a589 |
| SLVT share of cells | at most 35% | shard 24.0%, top 8.2%, whole chip 22.1% | same | 381a589 |
| SLVT share of cells, final | at most 35% | shard 22.6%, top 5.4%, whole chip 19.6% | `make check-targets` on the final databases | c07ed9c |
| Shard utilization, final | 52% (50 to 54%) | 53.3% | same | c07ed9c |
| Clock skew through the hierarchy | 100 ps | first routed shard alone 34.7 ps; top not measured | runs/route_shard_first.rst | 5c38d17 |
| Clock skew and insertion through the hierarchy, final | 100 ps, 595 ps | 213.1 ps and 656.1 ps at SS, missed | `python3 checks/clock_tree.py`, runs/signoff_top.rst | c07ed9c |
| Clock skew and insertion through the hierarchy, final, second ECO round | 100 ps, 595 ps | 245.8 ps and 642.5 ps at SS, missed | `python3 checks/clock_tree.py` | 207dd02 |
| Clock skew and insertion through the hierarchy, final, launch-side swaps | 100 ps, 595 ps | 256.3 ps and 642.5 ps at SS, missed | `make check-flat` | 377c84d |
| Flat timing, final | 0 ps | setup -120.9 ps at SS, hold -23.0 ps at FF | `python3 checks/flat_timing.py`, runs/signoff_top.rst | c07ed9c |
| Flat timing, final, second ECO round | 0 ps | setup -21.9 ps at SS (the input path), hold -0.3 ps at FF | `python3 checks/flat_timing.py` | 207dd02 |
| Flat timing, final, launch-side swaps | 0 ps | setup -18.4 ps at SS (the input path, 1 endpoint), hold +2.8 ps at FF | `make check-flat` | 377c84d |
| Clock insertion delay through the hierarchy | 595 ps | first routed shard alone 288.5 ps at SS (its budget 240 ps); top not measured | runs/route_shard_first.rst | 5c38d17 |
| Static IR drop at 1.25 times virus power | 18.9 mV (shard 0.5%, top 1.9% at virus power) | shard 1.74 mV (0.28%) at virus power, 27.4 mW, maps in runs/ir_shard_vdd.png and runs/ir_shard_vss.png | runs/signoff_shard.rst, `make check-ir RUN=build/signoff/orchid_shard` | 8147517, c9c67b1 |
| Static IR drop of the top's grid, own stand-in | 1.9% at virus power | VDD 5.50 mV, VSS 6.31 mV (1.00%), 121.8 mW; maps in runs/ir_top_vdd.png and runs/ir_top_vss.png; an estimate that rests on the shard pin model in doc/checks.rst (14.70 mV, 2.33%, without it) | `make check-ir-top RUN=build/signoff/top_power` | c07ed9c build, d679347; the same figures on the 377c84d build |
| Scan chains | at most 1,500 flops | shard 747, top 1,450 plus 46 or 47 ahead of each shard chain | `make check-floorplan`, `make check-scan` | 381a589 |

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
| `make check-scan`, `check-flat`, `check-targets`, `check-ir`, `check-ir-top` | the project's own checks of what sign-off does not measure (doc/checks.rst); `check-ir-top` stands in for sign-off's power and IR checks at the top, which stop on the locked SRAM power limit |

Results go to `build/`, which should be a link to a folder outside the checkout.
A stage runs again only when the content of one of its inputs changes.

## Documents

- doc/spec.rst: the specification, with the arithmetic, pipeline, hazards, floorplan and clocking
- doc/interface.rst: ports, layouts, registers and the outcome wherever requests meet
- doc/design_review.rst: the plan review, with the test or run that covers each finding
- doc/floorplan.rst: the derivation of both outlines, macros, pins and grid
- doc/integration.rst: what chip integration must provide
- doc/checks.rst: the project's own checks
- runs/: the table of runs and a record of each run that decided something

## Closed and open

Closed so far:

- the specification, interface note, plan review and reference model, with the model's own tests
- the RTL of both levels with all 26 macros, and a self-checking bench of twelve runs that passes on the RTL, with coverage and mutants in CI
- constraints for the func, shift and mbist modes at both levels, which pass sign-off's early checks
- synthesis, floorplan, power grid, scan and placement at both levels, meeting setup at SS with ideal clocks
- the shard routed to GDS and signed off (SIGNOFF PASS), and the top routed to GDS with no router marker and run through a whole sign-off run (SIGNOFF OPEN, everything open on the pending list)
- RTL freeze
- the top's equiv, rtl and structure checks, and an own stand-in for the top's IR drop

Open:

- 6 slew misses, on the FIFO's ``head_event`` nets, whose drivers are SLVT already; a buffer there needs routing, and every round that added cells to the top stopped in routing (DRT-1231 in incremental routes, detoured guides in a full route along the kept guides)
- the top's clock skew and insertion through the hierarchy (256.3 ps and 642.5 ps against 100 ps and 595 ps on commit 377c84d), and flat timing (setup -18.4 ps at SS on the input path)
- the top's power and IR drop in sign-off (a tool item)

Every miss stands in `signoff/pending` with its reason.
