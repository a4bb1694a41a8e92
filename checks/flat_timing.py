import argparse
import json
import re

from common import (BUILD, LEVELS, ROOT, SCRATCH, CheckError, database, export, main, pin_threads,
                    relative, run, THREADS)

MODES = ("func", "shift", "mbist")
CORNERS = ("SS", "FF")
FOLDER = SCRATCH / "flat"
UNMATCHED = re.compile(r"^Warning \d+: .*(not found|no valid objects|matches nothing)", re.M)
UNFITTED = re.compile(r"^Warning \d+: .*\.spef.* not found", re.M)


def inputs(arguments):
    """Netlists and parasitics of both levels: extracted from the sign-off runs once both
    levels are routed, else estimated from the placed databases."""
    routed = all((BUILD / level / "6_final.odb").exists() for level in LEVELS)
    if arguments.stage is None and (routed or arguments.run):
        runs = dict(zip(LEVELS, arguments.run or [BUILD / "signoff" / level for level in LEVELS]))
        files = {"parasitics": "extracted"}
        for level, folder in runs.items():
            netlist = ROOT / folder / "layout" / "final.v"
            spefs = {corner: ROOT / folder / "parasitics" / f"{corner}.spef" for corner in CORNERS}
            for path in [netlist, *spefs.values()]:
                if not path.exists():
                    raise CheckError(f"the sign-off run has no {relative(path)}")
            files[level] = {"netlist": netlist, "spef": spefs, "source": netlist}
        return files
    files = {"parasitics": "estimated from placement"}
    for level in LEVELS:
        odb = database(level, arguments.stage)
        netlist, spef = export(level, odb, SCRATCH / "netlists" / odb.stem, parasitics=True)
        files[level] = {"netlist": netlist, "spef": {corner: spef for corner in CORNERS}, "source": odb}
    return files


def session(files, mode, corner, clocks):
    name = f"{mode}_{corner}"
    results = FOLDER / f"{name}.txt"
    env = {
        "CORNER": corner,
        "SIGNOFF_MODE": mode,
        "RESULTS": str(results),
        "PATHS": str(FOLDER / f"{name}_paths.txt"),
        "SHARD_NETLIST": str(files["orchid_shard"]["netlist"]),
        "TOP_NETLIST": str(files["orchid_top"]["netlist"]),
        "SHARD_SPEF": str(files["orchid_shard"]["spef"][corner]),
        "TOP_SPEF": str(files["orchid_top"]["spef"][corner]),
    }
    if clocks:
        env["CLOCKS"] = str(FOLDER / f"{name}_skew.txt")
    if results.exists():
        results.unlink()
    log = FOLDER / f"{name}.log"
    run(["sta", "-no_init", "-exit", "-threads", str(THREADS), str(ROOT / "checks" / "flat_timing.tcl")],
        log, 1800, env)
    text = log.read_text(errors="replace")
    if UNFITTED.search(text):
        raise CheckError(f"{name}: the parasitics do not fit the netlists, see {relative(log)}")
    if UNMATCHED.search(text):
        raise CheckError(f"{name}: constraints that match nothing, see {relative(log)}")
    found = {}
    for line in results.read_text().splitlines():
        key, *values = line.split()
        if key in ("setup", "hold"):
            if values == ["none"]:
                raise CheckError(f"{name}: no {key} path is constrained")
            slack, total, count, start, end = values
            found[key] = {"slack": float(slack), "tns": float(total), "count": int(count),
                          "from": start, "to": end}
        elif key == "clocks":
            found["clocks"] = values[0]
        elif key == "clock_net_pins":
            found.setdefault("clock_net_pins", {})[values[0]] = int(values[1])
    for key in ("setup", "hold", "clocks", "clock_net_pins"):
        if key not in found:
            raise CheckError(f"{name}: no {key} line in {relative(results)}")
    return found


def check():
    parser = argparse.ArgumentParser(description="flat timing of the top with its four shard copies")
    parser.add_argument("--stage", help="database stage of both levels, such as 5_place")
    parser.add_argument("--run", nargs=2, metavar=("SHARD_RUN", "TOP_RUN"),
                        help="sign-off run folders with layout/final.v and parasitics/CORNER.spef")
    arguments = parser.parse_args()
    pin_threads()
    FOLDER.mkdir(parents=True, exist_ok=True)
    summary_path = FOLDER / "summary.json"
    if summary_path.exists():
        summary_path.unlink()
    files = inputs(arguments)
    for level in LEVELS:
        print(f"{level}: {relative(files[level]['source'])}")

    # SESSIONS
    table = {}
    for mode in MODES:
        for corner in CORNERS:
            table[mode, corner] = session(files, mode, corner, clocks=(mode, corner) == ("func", "SS"))
    clocks = table["func", "SS"]["clocks"]

    # REPORT
    print(f"parasitics {files['parasitics']}, clocks {clocks}")
    print(f"{'mode':6} {'corner':6} {'setup ps':>9} {'TNS ps':>9} {'fails':>6} {'hold ps':>8} {'TNS ps':>8} {'fails':>6}")
    for (mode, corner), found in table.items():
        setup, hold = found["setup"], found["hold"]
        print(f"{mode:6} {corner:6} {setup['slack']:9.1f} {setup['tns']:9.1f} {setup['count']:6d}"
              f" {hold['slack']:8.1f} {hold['tns']:8.1f} {hold['count']:6d}")
    worst_setup = min(table, key=lambda key: table[key]["setup"]["slack"])
    worst_hold = min(table, key=lambda key: table[key]["hold"]["slack"])
    for label, key, check_name in (("setup", worst_setup, "setup"), ("hold", worst_hold, "hold")):
        path = table[key][check_name]
        print(f"worst {label}: {' '.join(key)}, {path['from']} to {path['to']}")
    summary = {
        "parasitics": files["parasitics"],
        "clocks": clocks,
        "sources": {level: str(files[level]["source"]) for level in LEVELS},
        "source_times": {level: files[level]["source"].stat().st_mtime for level in LEVELS},
        "clock_net_pins": table["func", "SS"]["clock_net_pins"],
    }
    summary_path.write_text(json.dumps(summary, indent=2) + "\n")
    setup_slack = table[worst_setup]["setup"]["slack"]
    hold_slack = table[worst_hold]["hold"]["slack"]
    print(f"flat_slack_ps setup {setup_slack:.1f} ({' '.join(worst_setup)}) hold {hold_slack:.1f}"
          f" ({' '.join(worst_hold)}), {files['parasitics']}, {clocks} clocks")
    return setup_slack >= 0 and hold_slack >= 0


if __name__ == "__main__":
    main(check)
