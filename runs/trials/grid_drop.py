"""Static drop of a trial grid with the IR stand-in's analysis, each shard copy drawn at its pin middles.

python3 runs/trials/grid_drop.py DATABASE FOLDER
"""
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "checks"))
import ir_top  # noqa: E402
from ir_map import read_power  # noqa: E402

# A piece longer than any pin leaves each pin whole, as sign-off's analysis takes it.
WHOLE_PIN_UM = "1000"

database, folder = sys.argv[1], Path(sys.argv[2])
folder.mkdir(parents=True, exist_ok=True)
cells, watts = read_power(ir_top.BUILD / "signoff" / "orchid_top" / "power" / "instances.tsv")
power = {name: value for name, value in watts.items() if value > 0}
for name, (liberty, added) in ir_top.sram_power("orchid_top", cells, watts).items():
    power[name] = 1e-3 * (liberty + added)
each_shard_mw = ir_top.shard_power(ir_top.BUILD / "signoff" / "orchid_shard")
for name in ir_top.SHARDS:
    power[name] = 1e-3 * each_shard_mw
(folder / "power.tsv").write_text("".join(f"{name}\t{value!r}\n" for name, value in sorted(power.items())))
(folder / "analysis.tcl").write_text(ir_top.ANALYSIS)

env = dict(os.environ, DATABASE=database, POWER=str(folder / "power.tsv"), FOLDER=str(folder),
           SUPPLY_V=str(ir_top.SUPPLY_V), PAD_UM=str(ir_top.PAD_UM), PIECE_UM=WHOLE_PIN_UM,
           PITCH_UM=str(ir_top.BUMP_PITCH_UM), BUMPS="",
           LATTICE=" ".join(f"{rail} {{{x} {y}}}" for rail, (x, y) in ir_top.BUMP_ORIGIN_UM.items()),
           LAYER_RC=" ".join(f"{name} {value}" for name, value in ir_top.TOP_LAYER_KOHM_PER_UM.items()))
log = folder / "analysis.log"
with open(log, "w") as output:
    subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "4", str(folder / "analysis.tcl")],
                   env=env, stdout=output, stderr=subprocess.STDOUT, check=True)
drops = re.findall(r"Net\s*: (\S+).*?Worstcase IR drop: (\S+)", log.read_text(), re.S)
if len(drops) != 2:
    sys.exit(f"no drop of both rails in {log}")
for rail, drop in drops:
    print(f"{rail} {1e3 * float(drop):.2f} mV")
