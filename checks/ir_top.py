import argparse
import hashlib
import json
import math
import re
import tomllib
from pathlib import Path

from common import BUILD, ROOT, SCRATCH, SHARDS, THREADS, CheckError, database, main, pin_threads, relative, run
from ir_map import MACRO_COUNT, RAILS, SUPPLY_V, draw_map, drops_of, macro_mw, read_power, read_voltages

FOLDER = SCRATCH / "ir_top"
BUMP_PITCH_UM = 50.0
BUMP_ORIGIN_UM = {"VDD": (12.5, 12.5), "VSS": (37.5, 37.5)}
PAD_UM = 16.0
SHARD_PIECE_UM = 5.4
TOP_LAYER_KOHM_PER_UM = {"M8": 8.44656e-3, "M9": 8.89465e-3}  # the extraction rules' figures
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
MATCH_MW = 0.01
TIMEOUT_S = 3600

ANALYSIS = r"""
read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# LAYER RESISTANCE
# M8 and M9 have no resistance in the kit, and the solver stops on that (PSM-0021). They are set
# here as set_layer_rc would set them, because set_layer_rc needs a Liberty and the solver adds its
# own power estimate to every cell that a loaded Liberty matches.
foreach {name kohm_per_um} $::env(LAYER_RC) {
  set layer [$tech findLayer $name]
  $layer setResistance [expr {1e3 * $kohm_per_um * [$layer getWidth] / $dbu}]
}
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    puts "layer [$layer getName] [$layer getType] [$layer getResistance]"
  }
}

# INSTANCE POWER
set power [dict create]
set stream [open $::env(POWER)]
while {[gets $stream line] >= 0} {
  lassign [split $line \t] name watts
  dict set power $name $watts
}
close $stream
set matched 0
set total 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $power $name]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $power $name]
    incr matched
    set total [expr {$total + [dict get $power $name]}]
  }
}
puts "power $matched [dict size $power] $total"
set_pdnsim_net_voltage -net VDD -voltage $::env(SUPPLY_V)
set_pdnsim_net_voltage -net VSS -voltage 0

# SHARD PINS
# The solver feeds an instance's current into the middle of each pin shape, while a shard draws
# along its whole M6 pins, where its M5 straps cross them. Each pin therefore gets extra shapes
# one M5 pitch long, in this session only.
set piece [expr {round($::env(PIECE_UM) * $dbu)}]
set count 0
foreach mterm [[[$block findInst u_shard0] getMaster] getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    set pieces [odb::dbMPin_create $mterm]
    foreach box [$mpin getGeometry] {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      set along_x [expr {$x1 - $x0 >= $y1 - $y0}]
      set length [expr {$along_x ? $x1 - $x0 : $y1 - $y0}]
      set parts [expr {int(ceil(double($length) / $piece))}]
      for {set i 0} {$i < $parts} {incr i} {
        set start [expr {$i * $length / $parts}]
        set end [expr {($i + 1) * $length / $parts}]
        if {$along_x} {
          odb::dbBox_create $pieces [$box getTechLayer] [expr {$x0 + $start}] $y0 [expr {$x0 + $end}] $y1
        } else {
          odb::dbBox_create $pieces [$box getTechLayer] $x0 [expr {$y0 + $start}] $x1 [expr {$y0 + $end}]
        }
        incr count
      }
    }
  }
}
puts "pieces $count"

# FEED POINTS
# A bump feeds its rail only where an M9 strap of that rail runs under its pad.
set half [expr {round($::env(PAD_UM) * $dbu / 2)}]
set die [$block getDieArea]
foreach rail {VDD VSS} {
  set straps {}
  foreach wire [[$block findNet $rail] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set sites {}
  if {$::env(BUMPS) ne ""} {
    set stream [open $::env(BUMPS)]
    while {[gets $stream line] >= 0} {
      if {[lindex $line 0] eq $rail} { lappend sites [lrange $line 1 2] }
    }
    close $stream
  } else {
    lassign [dict get $::env(LATTICE) $rail] x_origin y_origin
    for {set x $x_origin} {$x * $dbu < [$die xMax]} {set x [expr {$x + $::env(PITCH_UM)}]} {
      for {set y $y_origin} {$y * $dbu < [$die yMax]} {set y [expr {$y + $::env(PITCH_UM)}]} {
        lappend sites [list $x $y]
      }
    }
  }
  set stream [open $::env(FOLDER)/$rail.vsrc w]
  set fed 0
  foreach site $sites {
    lassign $site x y
    set x_dbu [expr {round($x * $dbu)}]
    set y_dbu [expr {round($y * $dbu)}]
    set met 0
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1
      if {$x_dbu - $half < $x1 && $x_dbu + $half > $x0 && $y_dbu - $half < $y1 && $y_dbu + $half > $y0} {
        incr met
      }
    }
    if {$met} {
      puts $stream "$x,$y,$::env(PAD_UM),[expr {$rail eq "VDD" ? $::env(SUPPLY_V) : 0}]"
      incr fed
    }
    puts "bump $rail $x $y $met"
  }
  close $stream
  if {$fed == 0} {
    error "no bump of $rail stands over an M9 strap of $rail"
  }
}

# ANALYSIS
foreach rail {VDD VSS} {
  analyze_power_grid -net $rail -vsrc $::env(FOLDER)/$rail.vsrc \
    -voltage_file $::env(FOLDER)/$rail.voltage.csv
}
puts "analysis finished"
"""


# INPUTS
def read_report(folder, level):
    path = folder / "report.json"
    if not path.exists():
        raise CheckError(f"no {relative(path)}")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError:
        raise CheckError(f"unparsed {relative(path)}")
    if report.get("name") != level:
        raise CheckError(f"{relative(path)} is a run of {report.get('name')}, not of {level}")
    return report


def read_bumps(path):
    if not path.exists():
        raise CheckError(f"no bump list {relative(path)}")
    sites = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("#")[0].split()
        if not fields:
            continue
        try:
            rail, x, y = fields
            if rail not in RAILS:
                raise ValueError
            sites.append((rail, float(x), float(y)))
        except ValueError:
            raise CheckError(f"unparsed line {number} of {relative(path)}")
    for rail in RAILS:
        if not any(site[0] == rail for site in sites):
            raise CheckError(f"{relative(path)} leaves {rail} unfed")
    return sites


def sram_power(level, cells, watts):
    """Liberty power of each SRAM plus the configuration's macro_mw, in mW."""
    added = macro_mw(level)
    found = {}
    for cell, expected in MACRO_COUNT[level].items():
        copies = sorted(name for name, master in cells.items() if master == cell)
        if len(copies) != expected:
            raise CheckError(f"{len(copies)} {cell} in the power of {level}, the design has {expected}")
        if cell not in added:
            raise CheckError(f"signoff/{level}.toml sets no macro_mw for {cell}")
        for name in copies:
            found[name] = (1e3 * watts[name], added[cell])
    return found


def shard_power(folder):
    """The shard's power in mW, with the SRAM additions counted once."""
    report = read_report(folder, "orchid_shard")
    total = report.get("figures", {}).get("power_mw")
    if total is None:
        raise CheckError(f"{relative(folder / 'report.json')} has no power_mw")
    cells, watts = read_power(folder / "power" / "instances.tsv")
    liberty = 1e3 * sum(watts.values())
    added = sum(extra for _, extra in sram_power("orchid_shard", cells, watts).values())
    if abs(total - liberty - added) < MATCH_MW:
        note = "with"
    elif abs(total - liberty) < MATCH_MW:
        total += added
        note = "without"
    else:
        raise CheckError(f"the shard's power_mw {total:.3f} is neither its instances' {liberty:.3f} mW"
                         f" nor that plus {added:.3f} mW for its SRAMs")
    print(f"orchid_shard: {relative(folder)}, verdict {report.get('verdict', 'none')}, power_mw"
          f" {report['figures']['power_mw']:.2f} {note} the SRAM additions ({liberty:.2f} mW Liberty"
          f" + {added:.2f} mW), {total:.2f} mW for each copy")
    return total


def same_database(report, odb):
    recorded = report.get("inputs", {}).get(relative(odb))
    if recorded is None:
        raise CheckError(f"the top's run names no {relative(odb)}")
    digest = hashlib.sha256()
    with open(odb, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    if digest.hexdigest() != recorded:
        raise CheckError(f"{relative(odb)} has changed since the top's run took its power")


def drop_limit_pct():
    limits = tomllib.loads((ROOT / "signoff" / "orchid_top.limits.toml").read_text())
    if "ir_drop_pct" not in limits.get("limits", {}):
        raise CheckError("signoff/orchid_top.limits.toml has no ir_drop_pct")
    return limits["limits"]["ir_drop_pct"]


# SOLVER LOG
def read_log(path, expected, total):
    text = path.read_text(errors="replace")
    for line in text.splitlines():
        if line.startswith("layer ") and line.split()[1] in TOP_LAYER_KOHM_PER_UM:
            print(f"{line.split()[1]}: {float(line.split()[3]):.4f} ohm per square")
    pieces = re.search(r"^pieces (\d+)$", text, re.M)
    if pieces is None or int(pieces.group(1)) == 0:
        raise CheckError(f"the shard's supply pins were not cut into pieces, see {relative(path)}")
    print(f"shard supply pins: {pieces.group(1)} pieces of at most {SHARD_PIECE_UM} um")
    found = re.search(r"^power (\d+) (\d+) (\S+)$", text, re.M)
    if found is None or int(found.group(1)) != expected or int(found.group(2)) != expected:
        raise CheckError(f"the solver did not take the power of every instance, see {relative(path)}")
    feeds = {rail: [int(met) for met in re.findall(rf"^bump {rail} \S+ \S+ (\d+)$", text, re.M)] for rail in RAILS}
    reports = {}
    for block in re.findall(r"^#+ IR report #+\n(.*?)^#+$", text, re.M | re.S):
        fields = dict(re.findall(r"^(\S[^:]*?)\s*:\s*(\S+)", block, re.M))
        try:
            reports[fields["Net"]] = (float(fields["Total power"]), float(fields["Worstcase IR drop"]))
        except (KeyError, ValueError):
            raise CheckError(f"unparsed IR report in {relative(path)}")
    for rail in RAILS:
        if rail not in reports:
            raise CheckError(f"no IR report of {rail} in {relative(path)}")
        if reports[rail][0] != float(f"{total:.2e}"):
            raise CheckError(f"the solver took {reports[rail][0]:.2e} W on {rail}, not the {total:.2e} W given")
    if "analysis finished" not in text:
        raise CheckError(f"the solver did not finish, see {relative(path)}")
    return feeds, reports, re.findall(r"^\[WARNING PSM-\d+\].*$", text, re.M)


# CHECK
def check():
    parser = argparse.ArgumentParser(description="static IR drop of the top's grid from its bumps")
    parser.add_argument("run", nargs="?", default=str(BUILD / "signoff" / "orchid_top"),
                        help="the top's sign-off run, for its instance power (default: build/signoff/orchid_top)")
    parser.add_argument("--shard-run", default=str(BUILD / "signoff" / "orchid_shard"),
                        help="the shard's sign-off run, for each copy's power (default: build/signoff/orchid_shard)")
    parser.add_argument("--bumps", help="bump list, one 'RAIL X Y' in um a line, in place of the 50 um array")
    arguments = parser.parse_args()
    pin_threads()
    folder = Path(arguments.run)
    bumps = read_bumps(Path(arguments.bumps)) if arguments.bumps else None

    # POWER
    report = read_report(folder, "orchid_top")
    cells, watts = read_power(folder / "power" / "instances.tsv")
    for name in SHARDS:
        if cells.get(name) != "orchid_shard":
            raise CheckError(f"the top's power has no {name}")
    srams = sram_power("orchid_top", cells, watts)
    each_shard_mw = shard_power(Path(arguments.shard_run))
    power = {name: value for name, value in watts.items() if value > 0}
    for name, (liberty, added) in srams.items():
        power[name] = 1e-3 * (liberty + added)
        print(f"{name}: {liberty:.3f} mW Liberty + {added} mW added = {liberty + added:.3f} mW")
    for name in SHARDS:
        power[name] = 1e-3 * each_shard_mw
    top_mw = 1e3 * sum(value for name, value in power.items() if name not in SHARDS)
    print(f"orchid_top: {relative(folder)}, own cells and SRAMs {top_mw:.2f} mW, with the shards"
          f" {top_mw + 4 * each_shard_mw:.2f} mW")

    # SOLVER
    odb = database("orchid_top")
    same_database(report, odb)
    FOLDER.mkdir(parents=True, exist_ok=True)
    power_path = FOLDER / "power.tsv"
    power_path.write_text("".join(f"{name}\t{value!r}\n" for name, value in sorted(power.items())))
    bumps_path = FOLDER / "bumps.txt"
    bumps_path.write_text("".join(f"{rail} {x} {y}\n" for rail, x, y in bumps or []))
    script = FOLDER / "analysis.tcl"
    script.write_text(ANALYSIS)
    env = {"DATABASE": str(odb), "POWER": str(power_path), "FOLDER": str(FOLDER), "SUPPLY_V": str(SUPPLY_V),
           "PAD_UM": str(PAD_UM), "PIECE_UM": str(SHARD_PIECE_UM), "PITCH_UM": str(BUMP_PITCH_UM), "BUMPS": str(bumps_path) if bumps else "",
           "LATTICE": " ".join(f"{rail} {{{x} {y}}}" for rail, (x, y) in BUMP_ORIGIN_UM.items()),
           "LAYER_RC": " ".join(f"{name} {value}" for name, value in TOP_LAYER_KOHM_PER_UM.items())}
    for rail in RAILS:
        (FOLDER / f"{rail}.voltage.csv").unlink(missing_ok=True)
    log = FOLDER / "analysis.log"
    print(f"solving {relative(odb)} on {THREADS} threads, log {relative(log)}", flush=True)
    run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(THREADS), str(script)], log, TIMEOUT_S, env)
    feeds, reports, warnings = read_log(log, len(power), sum(power.values()))
    if warnings:
        raise CheckError("the solver warned:\n" + "\n".join(warnings))

    # DROP AND MAPS
    limit_pct = drop_limit_pct()
    macros = set(srams) | set(SHARDS)
    physical = {name for name, cell in cells.items() if cell.startswith(PHYSICAL_ONLY)}
    summary = []
    for rail in RAILS:
        total_w, drop_v = reports[rail]
        print(f"{rail}: {sum(met > 0 for met in feeds[rail])} of {len(feeds[rail])} bumps over its M9 straps,"
              f" {1e3 * total_w:.2f} mW,"
              f" worst drop {1e3 * drop_v:.2f} mV ({100 * drop_v / SUPPLY_V:.2f}%)")
        drops = drops_of(rail, read_voltages(FOLDER / f"{rail}.voltage.csv"))
        picture = FOLDER / f"{rail}.png"
        spots = draw_map(rail, drops, picture)
        print(f"  map {relative(picture)}, {len(drops)} pins")
        for number, spot in enumerate(spots, 1):
            near = sorted(drops, key=lambda d: math.hypot(d[1] - spot["x"], d[2] - spot["y"]))
            names = list(dict.fromkeys(d[0] for d in near if d[0] not in physical))[:3]
            macro = next((d for d in near if d[0] in macros), None)
            macro_text = (f", nearest macro {macro[0]} at {math.hypot(macro[1] - spot['x'], macro[2] - spot['y']):.1f} um"
                          if macro and macro[0] not in names else "")
            print(f"  hot spot {number}: {1e3 * spot['drop']:.2f} mV ({100 * spot['drop'] / SUPPLY_V:.2f}%) at"
                  f" ({spot['x']:.1f}, {spot['y']:.1f}) um, near {', '.join(names)}{macro_text}")
        summary.append((rail, drop_v))

    worst_pct = 100 * max(drop for _, drop in summary) / SUPPLY_V
    passed = worst_pct <= limit_pct
    print(f"{'pass' if passed else 'fail'}: worst drop {worst_pct:.2f}% of {SUPPLY_V} V against {limit_pct}%"
          f" ({1e3 * limit_pct / 100 * SUPPLY_V:.2f} mV), on {relative(odb)} with the power of {relative(folder)}")
    print("ir_top_drop_mv " + " ".join(f"{rail} {1e3 * drop:.2f}" for rail, drop in summary) + f" ({worst_pct:.2f}%)")
    return passed


if __name__ == "__main__":
    main(check)
