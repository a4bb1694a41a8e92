# Orchid-SLD

Orchid-SLD is the layering detector of a market-surveillance ASIC, built in ASAP7 at 850 MHz.
It takes one 128-bit order-book event per cycle on a valid/ready stream, keeps the touch of 512 instruments and exponentially decayed cancel and fill volumes for every participant-instrument key, and raises a 64-bit alert when a participant's cancels on one side turn layered against fills on the other.
The top level, `orchid_top`, parses and weights events, hashes keys to four hardened copies of the shard partition, `orchid_shard`, and merges their alerts.
Each shard holds 1,024 live-order records and 512 keyed-state entries in six SRAMs, so the design has 26 SRAM macros in all.

![Placed top level: four mirrored shards around the central column with the touch SRAMs](doc/images/orchid_top_place.png)

**Status: not signed off.** Both levels are placed on their floorplans and meet setup at SS with ideal clocks. The shard has been routed once, with timing, power and IR drop passing sign-off but 20,810 router markers left (runs/route_shard_first.rst). The top's clock tree and routing, and the whole sign-off runs, are still open.

## Targets and results

Figures are from the run and commit named in each row. A dash means that the figure has not been measured yet.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock, SS, setup | 1176 ps | shard +2.5 ps, top +6.6 ps, placed, ideal clocks | `make place` at each level, runs/placement_shard.rst, runs/placement_top.rst | 381a589 |
| Scan shift clock | 10 ns | shard +3,183 ps, top +684 ps, placed | same | 381a589 |
| Hold, 8 ps uncertainty, SS and FF | 0 ps | first routed shard +14.5 ps at FF; top not routed | runs/route_shard_first.rst | 5c38d17 |
| Event rate, power virus | 1,000 cycles for 1,000 events | 1,000 | `signoff run --only bench` | d5a4db7 |
| Event rate, one shard, every event alerting | 2,000 cycles | 1,980 | same | d5a4db7 |
| Event rate, one key | 3,000 cycles | 2,961 | same | d5a4db7 |
| Alert latency | 18 edges | 17 | same | d5a4db7 |
| Shard utilization | 52% | 52.0% | `make check-targets` | 381a589 |
| Channels between shards | at most 10 um | 7.97 um | same | 381a589 |
| SLVT share of cells | at most 35% | shard 24.0%, top 8.2%, whole chip 22.1% | same | 381a589 |
| Clock skew through the hierarchy | 100 ps | first routed shard alone 34.7 ps; top not measured | runs/route_shard_first.rst | 5c38d17 |
| Clock insertion delay through the hierarchy | 595 ps | first routed shard alone 288.5 ps at SS (its budget 240 ps); top not measured | runs/route_shard_first.rst | 5c38d17 |
| Static IR drop at 1.25 times virus power | 18.9 mV (shard 0.5%, top 1.9% at virus power) | first routed shard 1.57 mV (0.25%) at virus power, 27.4 mW; top not measured | runs/route_shard_first.rst | 5c38d17 |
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
| `make check-scan`, `check-flat`, `check-targets`, `check-ir` | the project's own checks of what sign-off does not measure (doc/checks.rst) |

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

Open:

- the shard's router markers (20,810, mostly patches lost before extraction) and 16 slew faults, and its DRC, LVS, gate simulation and equivalence
- the top's clock tree, routing and GDS
- the whole sign-off run at both levels, and with it hold, skew, insertion delay, power and IR drop
- flat timing on extracted parasitics and the IR maps of the hot spots
- RTL freeze

Every miss stands in `signoff/pending` with its reason.
