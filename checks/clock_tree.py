import json
import re
from pathlib import Path

from common import SCRATCH, SHARDS, CheckError, main, relative

SKEW_LIMIT_PS = 100.0
INSERTION_LIMIT_PS = 595.0
TREE_ROOT_PINS = 64
FOLDER = SCRATCH / "flat"
REGISTER = re.compile(r"^(DFF|SDF)")


def skew_report(path):
    """Setup skew of clk from OpenSTA's report, less the uncertainty that the report adds, with pessimism removed."""
    text = path.read_text()
    block = re.search(r"^Clock clk\n(.*?)^\s*(-?[\d.]+) setup skew", text, re.M | re.S)
    if block is None:
        raise CheckError(f"no skew of clk in {relative(path)}")
    parts = {name: float(value) for value, name in
             re.findall(r"^\s*(-?[\d.]+) (source latency|target latency|clock uncertainty|CRPR)", block.group(1), re.M)}
    if len(parts) != 4:
        raise CheckError(f"unparsed skew of clk in {relative(path)}")
    pins = re.findall(r"latency (\S+) [\^v]", block.group(1))
    return float(block.group(2)) - parts["clock uncertainty"], pins


def check():
    summary_path = FOLDER / "summary.json"
    if not summary_path.exists():
        raise CheckError(f"no flat session in {relative(FOLDER)}: run checks/flat_timing.py first")
    summary = json.loads(summary_path.read_text())
    for level, source in summary["sources"].items():
        if not Path(source).exists() or Path(source).stat().st_mtime != summary["source_times"][level]:
            raise CheckError(f"the flat session is older than {relative(source)}: run checks/flat_timing.py again")
    print(f"flat session on {', '.join(relative(s) for s in summary['sources'].values())}, "
          f"parasitics {summary['parasitics']}")

    # ARRIVALS
    groups = {name: [] for name in ("top", *SHARDS)}
    macros = []
    for line in (FOLDER / "func_SS.txt").read_text().splitlines():
        if not line.startswith("arrival "):
            continue
        fields = line.split()
        if len(fields) != 6:
            raise CheckError(f"unparsed line in func_SS.txt: {line}")
        _, pin, cell, clocks, early, late = fields
        if "clk" not in clocks.split(","):
            continue
        entry = (float(early), float(late), pin)
        if not REGISTER.match(cell):
            macros.append(entry)
            continue
        group = pin.split("/")[0] if pin.split("/")[0] in SHARDS else "top"
        groups[group].append(entry)
    registers = [entry for entries in groups.values() for entry in entries]
    if not registers or any(not entries for entries in groups.values()):
        raise CheckError("the flat session gave no clock arrivals at some level's registers")

    print(f"{'registers':10} {'count':>6} {'earliest ps':>12} {'latest ps':>10}")
    for name, entries in groups.items():
        print(f"{name:10} {len(entries):6d} {min(e[0] for e in entries):12.1f} {max(e[1] for e in entries):10.1f}")
    if macros:
        print(f"{'SRAM clk':10} {len(macros):6d} {min(e[0] for e in macros):12.1f} {max(e[1] for e in macros):10.1f}")

    # FIGURES
    insertion = max(registers, key=lambda entry: entry[1])
    spread = insertion[1] - min(entry[0] for entry in registers)
    skew, pins = skew_report(FOLDER / "func_SS_skew.txt")
    print(f"latest register: {insertion[2]}")
    print(f"skew pair: {' to '.join(pins)}; spread of all registers without pessimism removal {spread:.1f} ps")
    passed = skew <= SKEW_LIMIT_PS and insertion[1] <= INSERTION_LIMIT_PS
    for level, count in summary["clock_net_pins"].items():
        if count > TREE_ROOT_PINS:
            print(f"fail: {level} has no clock tree, its clk net has {count} pins")
            passed = False
    print(f"clock_skew_ps {skew:.1f} insertion_delay_ps {insertion[1]:.1f}"
          f" (limits {SKEW_LIMIT_PS:.0f} and {INSERTION_LIMIT_PS:.0f}, SS, every register of both levels)")
    return passed


if __name__ == "__main__":
    main(check)
