import argparse
import re
import sys
from pathlib import Path

from common import BUILD, ROOT, SHARDS, CheckError, main, relative
from ir_map import MACRO_COUNT, read_power
from ir_top import MATCH_MW, read_report, shard_power, sram_power

sys.path.insert(0, str(ROOT / "model"))
import orchid_model as model  # noqa: E402
from gen_cases import MARK  # noqa: E402

STIMULUS = ROOT / "tests" / "cases" / "workload.events.hex"
KEYED = (model.ADD, model.CANCEL, model.FILL)
DATA_FIELDS = {"price": (78, 55), "quantity": (54, 35)}
SHARE_PCT = 25.0
SHARE_TOLERANCE_PCT = 2.0
# A single key is taken once every sixth cycle at two decay multipliers, so an entry that comes
# back sooner would hold the stream up.
REUSE_MIN_EVENTS = 6
GROUPS = ("internal", "switching", "leakage", "clock", "sequential", "combinational", "macro")
FIGURES = ("power_mw", *(f"{group}_power_mw" for group in GROUPS), "workload_ns", "workload_energy_nj",
           "period_clk_ns")
BENCH_LINE = re.compile(r"^(\d+) events accepted, (\d+) alerts checked, (\d+) cycles$")
FIGURE_LINE = re.compile(r"^FIGURE (\w+) (\d+)$")


# STIMULUS
def read_stimulus(path):
    if not path.exists():
        raise CheckError(f"no {relative(path)}")
    lines = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.split("//")[0].strip()
        if not text:
            continue
        if not re.fullmatch(r"[0-9a-fA-F]{36}", text):
            raise CheckError(f"unparsed line {number} of {relative(path)}")
        lines.append((number, int(text[:4], 16), int(text[4:], 16)))
    return lines


def virus_events(path):
    """The keyed events from the marked one on, each as (key, shard, entry, event)."""
    lines = read_stimulus(path)
    marked = [index for index, (_, control, _) in enumerate(lines) if control & MARK]
    if len(marked) != 1:
        raise CheckError(f"{relative(path)} marks {len(marked)} events, and the measured run starts at exactly one")
    first = marked[0]
    reference = model.OrchidModel()
    events = []
    for index, (number, control, event) in enumerate(lines):
        if index == first or index > first and control & 0xFFF == 0 and control >> 12 == lines[first][1] >> 12:
            if model.bits(event, 127, 125) not in KEYED:
                raise CheckError(f"line {number} of {relative(path)} is no add, cancel or fill, so it reaches no shard")
            key = (model.bits(event, 114, 99), model.bits(event, 123, 115))
            events.append((key, *reference.locate(*key), event))
        elif index > first:
            raise CheckError(f"line {number} of {relative(path)} has control {control:04x}, a gap, flag or new"
                             " section, so the stimulus is not one event per cycle")
        reference.process(event)
    return len(lines), events


def phase(value, width):
    low = ((1 << width) - 1) // 3
    return {low: 0, low << 1: 1}.get(value)


def check_stimulus(path):
    total, events = virus_events(path)
    print(f"stimulus: {relative(path)}, {total} events, {len(events)} of them in the virus run"
          " from the marked event on, none with a gap or flag after the first")

    # KEYS AND ENTRIES
    last_seen, shortest = {}, None
    for index, (_, shard, entry, _) in enumerate(events):
        if (shard, entry) in last_seen:
            distance = index - last_seen[(shard, entry)]
            shortest = distance if shortest is None else min(shortest, distance)
        last_seen[(shard, entry)] = index
    keys = {event[0] for event in events}
    reuse = "never" if shortest is None else f"after {shortest} events at the soonest"
    print(f"keys: {len(keys)} distinct keys on {len(last_seen)} keyed-state entries, an entry comes back {reuse}"
          f" (at least {REUSE_MIN_EVENTS})")
    if shortest is not None and shortest < REUSE_MIN_EVENTS:
        raise CheckError(f"an entry comes back after {shortest} events, so the keys are not distinct"
                         f" within {REUSE_MIN_EVENTS} cycles")

    # SHARD SHARE
    shares = []
    for shard in range(model.SHARDS):
        count = sum(1 for event in events if event[1] == shard)
        shares.append(100.0 * count / len(events))
        print(f"shard {shard}: {count} events ({shares[-1]:.2f}%)")
        if abs(shares[-1] - SHARE_PCT) > SHARE_TOLERANCE_PCT:
            raise CheckError(f"shard {shard} takes {shares[-1]:.2f}% of the events, outside"
                             f" {SHARE_PCT:.0f} +- {SHARE_TOLERANCE_PCT:.0f}%")

    # ALTERNATING DATA
    previous, last, flips = {}, None, 0
    for index, (_, shard, _, event) in enumerate(events):
        phases = {phase(model.bits(event, high, low), high - low + 1) for high, low in DATA_FIELDS.values()}
        if len(phases) != 1 or None in phases:
            raise CheckError(f"virus event {index} does not carry 0101 or 1010 in both its price and quantity")
        current = phases.pop()
        if previous.get(shard) == current:
            raise CheckError(f"virus event {index} repeats the data pattern of the last event on shard {shard}")
        flips += last is not None and current != last
        previous[shard] = last = current
    print(f"data: price and quantity alternate 0101 and 1010, the pattern flips from each event to the next"
          f" on the same shard, and from {flips} of {len(events) - 1} events to the next overall")
    return total, len(events), shares


# BENCH RUN
def read_bench(folder, level, total):
    command = folder / "activity" / "run.log.cmd"
    path = folder / "activity" / "run.log"
    for needed in (command, path):
        if not needed.exists():
            raise CheckError(f"no {relative(needed)}")
    if "+test=workload" not in command.read_text().split():
        raise CheckError(f"{relative(command)} does not run +test=workload")
    counts, figures = None, {}
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        if "events accepted" in line:
            found = BENCH_LINE.match(line)
            if not found:
                raise CheckError(f"unparsed line {number} of {relative(path)}")
            counts = tuple(int(value) for value in found.groups())
        elif line.startswith("FIGURE"):
            found = FIGURE_LINE.match(line)
            if not found:
                raise CheckError(f"unparsed line {number} of {relative(path)}")
            figures[found.group(1)] = int(found.group(2))
    if counts is None:
        raise CheckError(f"{relative(path)} has no 'N events accepted, M alerts checked, C cycles' line")
    if "virus_kevent_cycles" not in figures:
        raise CheckError(f"{relative(path)} has no FIGURE virus_kevent_cycles")
    if "BENCH PASS" not in path.read_text(errors="replace").splitlines():
        raise CheckError(f"the bench of {relative(path)} did not pass")
    if counts[0] != total:
        raise CheckError(f"the bench of {relative(path)} accepted {counts[0]} events, the stimulus has {total}")
    print(f"bench {level}: {counts[0]} events accepted, {counts[1]} alerts checked, {counts[2]} cycles; "
          + ", ".join(f"{name} {value}" for name, value in figures.items()))
    return counts[2], figures["virus_kevent_cycles"]


# SIGN-OFF RUN
def read_figures(folder, level, report, cycles):
    figures = report.get("figures", {})
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise CheckError(f"{relative(folder / 'report.json')} has no {', '.join(missing)}")
    if abs(figures["workload_ns"] - cycles * figures["period_clk_ns"]) > figures["period_clk_ns"] / 2:
        raise CheckError(f"workload_ns {figures['workload_ns']} of {relative(folder)} is not the bench's {cycles}"
                         f" cycles at {figures['period_clk_ns']} ns, so the log and report are of different runs")
    print(f"power {level}: {figures['power_mw']:.2f} mW, {figures['workload_energy_nj']:.2f} nJ over"
          f" {figures['workload_ns']} ns, the mean over all {cycles} cycles at {figures['period_clk_ns']} ns")
    print(f"groups {level}: " + ", ".join(f"{group} {figures[f'{group}_power_mw']:.2f}" for group in GROUPS) + " mW")
    return figures


def read_annotation(folder, level, report):
    log = folder / "power" / "power.log"
    left = folder / "power" / "unannotated.txt"
    for needed in (log, left):
        if not needed.exists():
            raise CheckError(f"no {relative(needed)}")
    pins = re.search(r"^PINS (\d+)$", log.read_text(errors="replace"), re.M)
    if pins is None or int(pins.group(1)) == 0:
        raise CheckError(f"{relative(log)} has no PINS line")
    pins = int(pins.group(1))
    unannotated = sum(1 for line in left.read_text().splitlines() if line.strip())
    items = report.get("checks", {}).get("power", {}).get("items", [])
    stated = next((item.get("text", "") for item in items if item.get("name") == "annotated"), None)
    if stated is None:
        raise CheckError(f"{relative(folder / 'report.json')} has no power item 'annotated'")
    counted = re.search(r"of (\d+) pins", stated)
    if counted is None or int(counted.group(1)) != pins:
        raise CheckError(f"the power item '{stated}' and the {pins} pins of {relative(log)} are of different runs")
    share = 100.0 * (pins - unannotated) / pins
    print(f"annotated {level}: {pins - unannotated} of {pins} pins ({share:.2f}%), sign-off states '{stated}'")
    for note in report["checks"]["power"].get("notes", []):
        print(f"note {level}: {note}")
    return share


def sram_text(srams, cells):
    parts = []
    for cell in sorted({cells[name] for name in srams}):
        names = [name for name in srams if cells[name] == cell]
        liberty = sum(srams[name][0] for name in names) / len(names)
        parts.append(f"{len(names)} {cell} at {liberty:.2f} mW Liberty + {srams[names[0]][1]} mW")
    return sum(sum(value) for value in srams.values()), ", ".join(parts)


def levels(shard_folder, top_folder, top_figures):
    cells, watts = read_power(shard_folder / "power" / "instances.tsv")
    srams = sram_power("orchid_shard", cells, watts)
    own_mw = 1e3 * sum(value for name, value in watts.items() if name not in srams)
    sram_mw, text = sram_text(srams, cells)
    print(f"level orchid_shard: cells {own_mw:.2f} mW, SRAMs {sram_mw:.2f} mW ({text})")
    each_mw = shard_power(shard_folder)

    cells, watts = read_power(top_folder / "power" / "instances.tsv")
    for name in SHARDS:
        if cells.get(name) != "orchid_shard":
            raise CheckError(f"the top's power has no {name}")
    srams = sram_power("orchid_top", cells, watts)
    own_mw = 1e3 * sum(value for name, value in watts.items() if name not in srams and name not in SHARDS)
    sram_mw, text = sram_text(srams, cells)
    total_mw = own_mw + sram_mw + len(SHARDS) * each_mw
    print(f"level orchid_top: own cells {own_mw:.2f} mW, own SRAMs {sram_mw:.2f} mW ({text}), four shard copies"
          f" {len(SHARDS)} x {each_mw:.2f} = {len(SHARDS) * each_mw:.2f} mW, sum {total_mw:.2f} mW")
    if abs(total_mw - top_figures["power_mw"]) > MATCH_MW:
        raise CheckError(f"the top's power_mw {top_figures['power_mw']:.3f} is not the sum {total_mw:.3f} mW,"
                         " so the shard run is not the one that the top's run took")
    return own_mw + sram_mw, each_mw


def liberty_basis(folders):
    found = {}
    for folder in folders:
        for path in sorted((folder / "power").glob("*.lib")):
            text = path.read_text(errors="replace")
            name = re.search(r"^\s*library\s*\(\s*\"?(\w+)", text, re.M)
            if name and name.group(1).startswith("fakeram"):
                conditions = re.findall(r"operating_conditions\s*\(\s*\"?([\w.]+)", text)
                voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
                found.setdefault(name.group(1), set()).add(
                    (", ".join(conditions) or "none", voltage.group(1) if voltage else "none"))
    typical = True
    for cell in sorted({cell for counts in MACRO_COUNT.values() for cell in counts}):
        if cell not in found:
            raise CheckError(f"no Liberty of {cell} in power/ of {' or '.join(relative(f) for f in folders)}")
        views = "; ".join(f"{conditions} at {voltage} V" for conditions, voltage in sorted(found[cell]))
        typical &= all(re.fullmatch(r"tt[\w.]*", conditions) for conditions, _ in found[cell])
        print(f"basis {cell}: Liberty with the operating conditions {views}")
    view = "typical-only Liberty view" if typical else "Liberty views above"
    print(f"estimate: the SRAM power rests on the fakeram's {view} and on the given 3 mW per 256x64 and"
          " 5 mW per 256x128, so every power and IR figure of this run is an estimate")


# RECORD
def check():
    parser = argparse.ArgumentParser(description="figures of the power-virus run for its record")
    parser.add_argument("--stimulus", default=str(STIMULUS),
                        help="the workload's events (default: tests/cases/workload.events.hex)")
    parser.add_argument("--shard-run", default=str(BUILD / "signoff" / "orchid_shard"),
                        help="the shard's sign-off run (default: build/signoff/orchid_shard)")
    parser.add_argument("--top-run", default=str(BUILD / "signoff" / "orchid_top"),
                        help="the top's sign-off run (default: build/signoff/orchid_top)")
    arguments = parser.parse_args()
    shard_folder, top_folder = Path(arguments.shard_run), Path(arguments.top_run)

    total, virus, shares = check_stimulus(Path(arguments.stimulus))
    runs = {}
    for level, folder in (("orchid_shard", shard_folder), ("orchid_top", top_folder)):
        report = read_report(folder, level)
        print(f"run {level}: {relative(folder)}, verdict {report.get('verdict', 'none')}, power check"
              f" {report.get('checks', {}).get('power', {}).get('status', 'none')}")
        cycles, kevent_cycles = read_bench(folder, level, total)
        annotated = read_annotation(folder, level, report)
        figures = read_figures(folder, level, report, cycles)
        runs[level] = (cycles, kevent_cycles, annotated, figures)
    top_own_mw, each_mw = levels(shard_folder, top_folder, runs["orchid_top"][3])
    liberty_basis([shard_folder, top_folder])

    cycles, kevent_cycles, _, figures = runs["orchid_top"]
    print(f"virus_record events {virus} cycles {cycles} kevent_cycles {kevent_cycles} shard_pct "
          + "/".join(f"{share:.1f}" for share in shares)
          + " annotated_pct " + "/".join(f"{run[2]:.2f}" for run in runs.values())
          + f" power_mw {figures['power_mw']:.2f} (top {top_own_mw:.2f} + 4 x {each_mw:.2f})"
          f" energy_nj {figures['workload_energy_nj']:.2f}, estimates")
    return True


if __name__ == "__main__":
    main(check)
