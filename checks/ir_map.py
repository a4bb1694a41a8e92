import argparse
import csv
import json
import math
import struct
import tomllib
import zlib
from collections import deque
from pathlib import Path

from common import BUILD, ROOT, SCRATCH, CheckError, main, relative

SUPPLY_V = 0.63
RAILS = ("VDD", "VSS")
HOT_SPOTS = 3
MACRO_POWER_MW = {"fakeram_256x64": 3.0, "fakeram_256x128": 5.0}
MACRO_COUNT = {
    "orchid_shard": {"fakeram_256x64": 4, "fakeram_256x128": 2},
    "orchid_top": {"fakeram_256x64": 2},
}
MAP_WIDTH_PX = 900


# INPUTS
def read_voltages(path):
    if not path.exists():
        raise CheckError(f"no {relative(path)}")
    rows = []
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        wanted = {"Instance", "X location", "Y location", "Voltage"}
        if not reader.fieldnames or not wanted <= set(reader.fieldnames):
            raise CheckError(f"{relative(path)} lacks the columns {', '.join(sorted(wanted))}")
        for number, row in enumerate(reader, 2):
            try:
                rows.append((row["Instance"].replace("\\", ""), float(row["X location"]),
                             float(row["Y location"]), float(row["Voltage"])))
            except (TypeError, ValueError):
                raise CheckError(f"unparsed line {number} of {relative(path)}")
    if not rows:
        raise CheckError(f"{relative(path)} holds no voltages")
    return rows


def read_power(path):
    if not path.exists():
        raise CheckError(f"no {relative(path)}")
    lines = path.read_text().splitlines()
    header = lines[0].split("\t") if lines else []
    if header[:2] != ["instance", "cell"] or "total_w" not in header:
        raise CheckError(f"{relative(path)} has no instance, cell and total_w columns")
    total = header.index("total_w")
    cells, watts = {}, {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            cells[fields[0]] = fields[1]
            watts[fields[0]] = float(fields[total])
        except (IndexError, ValueError):
            raise CheckError(f"unparsed line {number} of {relative(path)}")
    return cells, watts


def macro_mw(level):
    """The configuration's macro_mw, from the level's file and every file it includes."""
    found, pending = {}, [ROOT / "signoff" / f"{level}.toml"]
    while pending:
        path = pending.pop()
        if not path.exists():
            raise CheckError(f"no configuration {relative(path)}")
        config = tomllib.loads(path.read_text())
        found.update(config.get("power", {}).get("macro_mw", {}))
        includes = config.get("include", [])
        pending.extend(ROOT / name for name in ([includes] if isinstance(includes, str) else includes))
    return found


# MAP
def colour(fraction):
    stops = [(0.0, (20, 30, 110)), (0.25, (30, 140, 200)), (0.5, (60, 190, 90)),
             (0.75, (240, 210, 40)), (1.0, (220, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(first, second))
    return stops[-1][1]


FONT = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111", "3": "111001111001111",
    "4": "101101111001001", "5": "111100111001111", "6": "111100111101111", "7": "111001001001001",
    "8": "111101111101111", "9": "111101111001111", ".": "000000000000010", " ": "000000000000000",
    "m": "000110111101101", "V": "101101101101010", "D": "110101101101110", "S": "111100111001111",
    "-": "000000111000000", "u": "000000101101111", "x": "000000101010101",
}


class Picture:
    def __init__(self, width, height, background=(255, 255, 255)):
        self.width, self.height = width, height
        self.pixels = [bytearray(bytes(background) * width) for _ in range(height)]

    def dot(self, x, y, rgb):
        if 0 <= x < self.width and 0 <= y < self.height:
            self.pixels[y][3 * x:3 * x + 3] = bytes(rgb)

    def box(self, x0, y0, x1, y1, rgb):
        for y in range(max(y0, 0), min(y1, self.height)):
            row = self.pixels[y]
            for x in range(max(x0, 0), min(x1, self.width)):
                row[3 * x:3 * x + 3] = bytes(rgb)

    def ring(self, x, y, radius, rgb):
        for step in range(int(8 * radius) + 8):
            angle = 2 * math.pi * step / (int(8 * radius) + 8)
            for width in (0, 1):
                self.dot(round(x + (radius + width) * math.cos(angle)), round(y + (radius + width) * math.sin(angle)), rgb)

    def text(self, x, y, words, rgb, scale=3):
        for character in words:
            pattern = FONT.get(character, FONT[" "])
            for index, bit in enumerate(pattern):
                if bit == "1":
                    column, row = index % 3, index // 3
                    self.box(x + column * scale, y + row * scale, x + (column + 1) * scale, y + (row + 1) * scale, rgb)
            x += 4 * scale

    def save(self, path):
        raw = b"".join(b"\0" + bytes(row) for row in self.pixels)

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 6))
                         + chunk(b"IEND", b""))


def drops_of(rail, rows):
    return [(name, x, y, (SUPPLY_V - volts) if rail == "VDD" else volts) for name, x, y, volts in rows]


def bins_of(drops, bin_um, origin):
    grid = {}
    for name, x, y, drop in drops:
        key = (int((x - origin[0]) // bin_um), int((y - origin[1]) // bin_um))
        if drop > grid.get(key, (-1.0,))[0]:
            grid[key] = (drop, name, x, y)
    return grid


def window_max(values, reach):
    """Largest value within reach places on either side, for each place of a list."""
    found, window = [], deque()
    padded = values + [-1.0] * reach
    for index, value in enumerate(padded):
        while window and padded[window[-1]] <= value:
            window.pop()
        window.append(index)
        if window[0] < index - 2 * reach:
            window.popleft()
        if index >= reach:
            found.append(padded[window[0]])
    return found


def hot_spots(drops, bin_um, origin, radius_um):
    """Peaks of the drop above a quarter of the worst: bins that no bin within radius_um exceeds,
    worst first, each with the region around it that is within 10% of its peak."""
    grid = bins_of(drops, bin_um, origin)
    columns = max(key[0] for key in grid) + 1
    rows = max(key[1] for key in grid) + 1
    reach = max(1, int(radius_um / bin_um))
    dense = [[grid.get((column, row), (-1.0,))[0] for column in range(columns)] for row in range(rows)]
    along_x = [window_max(line, reach) for line in dense]
    along_y = [window_max([along_x[row][column] for row in range(rows)], reach) for column in range(columns)]
    worst = max(value[0] for value in grid.values())
    peaks = sorted((value for key, value in grid.items()
                    if value[0] >= along_y[key[0]][key[1]] and value[0] >= 0.25 * worst), key=lambda v: -v[0])
    spots = []
    for drop, _, x, y in peaks:
        if len(spots) == HOT_SPOTS:
            break
        if any(math.hypot(x - s["x"], y - s["y"]) < radius_um for s in spots):
            continue
        region = [(px, py) for _, px, py, value in drops
                  if value >= 0.9 * drop and math.hypot(px - x, py - y) < radius_um]
        spots.append({"drop": drop, "x": x, "y": y,
                      "region": (min(p[0] for p in region), min(p[1] for p in region),
                                 max(p[0] for p in region), max(p[1] for p in region))})
    return grid, spots


def filled(grid, columns, rows, passes=3):
    """Bin values with empty bins next to full ones given the mean of their neighbours, so that
    sparse pins still draw a continuous map."""
    values = {key: value[0] for key, value in grid.items()}
    for _ in range(passes):
        added = {}
        for column in range(columns):
            for row in range(rows):
                if (column, row) in values:
                    continue
                around = [values[(column + dx, row + dy)] for dx in (-1, 0, 1) for dy in (-1, 0, 1)
                          if (column + dx, row + dy) in values]
                if around:
                    added[(column, row)] = sum(around) / len(around)
        if not added:
            break
        values.update(added)
    return values


def draw(rail, grid, spots, bin_um, origin, path):
    columns = max(key[0] for key in grid) + 1
    rows = max(key[1] for key in grid) + 1
    scale = max(1, MAP_WIDTH_PX // columns)
    legend = 70
    picture = Picture(columns * scale + 20, rows * scale + 20 + legend)
    worst = max(value[0] for value in grid.values())
    best = min(value[0] for value in grid.values())
    span = (worst - best) or 1.0
    for (column, row), drop in filled(grid, columns, rows).items():
        top = 10 + (rows - 1 - row) * scale
        picture.box(10 + column * scale, top, 10 + (column + 1) * scale, top + scale, colour((drop - best) / span))
    for number, spot in enumerate(spots, 1):
        x = 10 + (spot["x"] - origin[0]) / bin_um * scale
        y = 10 + (rows - (spot["y"] - origin[1]) / bin_um) * scale
        picture.ring(round(x), round(y), 4 * scale + 6, (0, 0, 0))
        picture.text(round(x) + 4 * scale + 10, round(y) - 7, str(number), (0, 0, 0), 3)
    # legend: colour bar from the least to the worst drop, in mV
    bar_top = rows * scale + 30
    bar_width = columns * scale - 200
    for offset in range(bar_width):
        picture.box(10 + offset, bar_top, 11 + offset, bar_top + 16, colour(offset / bar_width))
    picture.text(10, bar_top + 24, f"{1e3 * best:.2f}", (0, 0, 0))
    label = f"{1e3 * worst:.2f} mV"
    picture.text(10 + bar_width - 12 * len(label), bar_top + 24, label, (0, 0, 0))
    picture.text(bar_width + 40, bar_top, rail, (0, 0, 0), 4)
    picture.save(path)


# CHECK

def draw_map(rail, drops, picture):
    xs, ys = [d[1] for d in drops], [d[2] for d in drops]
    origin, extent = (min(xs), min(ys)), (max(xs) - min(xs), max(ys) - min(ys))
    bin_um = max(extent) / 200 or 1.0
    grid, spots = hot_spots(drops, bin_um, origin, radius_um=max(extent) / 8)
    draw(rail, grid, spots, bin_um, origin, picture)
    return spots

def check():
    parser = argparse.ArgumentParser(description="IR maps, hot spots and SRAM power of a sign-off run")
    parser.add_argument("run", nargs="?", help="sign-off run folder (default: build/signoff/LEVEL)")
    parser.add_argument("--level", help="level, when the run's report.json does not name one")
    arguments = parser.parse_args()
    folder = Path(arguments.run) if arguments.run else BUILD / "signoff" / (arguments.level or "orchid_shard")
    report_path = folder / "report.json"
    if not report_path.exists():
        raise CheckError(f"no {relative(report_path)}")
    report = json.loads(report_path.read_text())
    level = arguments.level or report.get("name")
    if level not in MACRO_COUNT:
        raise CheckError(f"{relative(report_path)} names no known level ({level})")
    cells, watts = read_power(folder / "power" / "instances.tsv")
    macros = {name for name, cell in cells.items() if cell in MACRO_COUNT["orchid_shard"] or cell == "orchid_shard"}
    print(f"{level}: {relative(folder)}, verdict {report.get('verdict', 'none')}, "
          f"ir_drop_mv {report.get('figures', {}).get('ir_drop_mv', 'none')}")
    passed = True

    # IR MAPS
    summary = []
    for rail in RAILS:
        drops = drops_of(rail, read_voltages(folder / "ir" / f"{rail}.voltage.csv"))
        pictures = SCRATCH / "ir" / folder.name
        pictures.mkdir(parents=True, exist_ok=True)
        picture = pictures / f"{rail}.png"
        spots = draw_map(rail, drops, picture)
        print(f"{rail}: {len(drops)} pins, map {relative(picture)}")
        for number, spot in enumerate(spots, 1):
            near = sorted(drops, key=lambda d: math.hypot(d[1] - spot["x"], d[2] - spot["y"]))
            names = list(dict.fromkeys(d[0] for d in near if d[0] not in macros))[:3]
            macro = next((d for d in near if d[0] in macros), None)
            x0, y0, x1, y1 = spot["region"]
            macro_text = (f", nearest macro {macro[0]} at {math.hypot(macro[1] - spot['x'], macro[2] - spot['y']):.1f} um"
                          if macro else "")
            print(f"  hot spot {number}: {1e3 * spot['drop']:.2f} mV ({100 * spot['drop'] / SUPPLY_V:.2f}%) at"
                  f" ({spot['x']:.1f}, {spot['y']:.1f}) um, region ({x0:.1f}, {y0:.1f}) to ({x1:.1f}, {y1:.1f}),"
                  f" near {', '.join(names)}{macro_text}")
        summary.append(f"{rail} {1e3 * spots[0]['drop']:.2f}")

    # SRAM POWER
    added = macro_mw(level)
    lowest = {}
    for cell, expected in MACRO_COUNT[level].items():
        copies = [name for name, master in cells.items() if master == cell]
        if len(copies) != expected:
            print(f"fail: {len(copies)} {cell} instances in the power file, the design has {expected}")
            passed = False
        if cell not in added:
            raise CheckError(f"signoff/{level}.toml sets no macro_mw for {cell}")
        for name in sorted(copies):
            total = 1e3 * watts[name] + added[cell]
            verdict = "pass" if total >= MACRO_POWER_MW[cell] else "fail"
            passed &= verdict == "pass"
            lowest[cell] = min(lowest.get(cell, total), total)
            print(f"{verdict}: {name}: {1e3 * watts[name]:.3f} mW Liberty + {added[cell]} mW added ="
                  f" {total:.3f} mW (at least {MACRO_POWER_MW[cell]:.0f})")
    print(f"ir_hot_spot_mv {' '.join(summary)}; sram_power_mw "
          + " ".join(f"{cell} {value:.3f}" for cell, value in lowest.items()))
    return passed


if __name__ == "__main__":
    main(check)
