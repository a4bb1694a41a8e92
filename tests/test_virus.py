import json
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from gen_cases import DRAIN, MARK, PRESENT, add, configure, fill  # noqa: E402
from orchid_model import HASH_SEED, key_hash  # noqa: E402

SEED = 0x1234
INSTRUMENT = 7
PERIOD_NS = 1.176
SHARDS = ("u_shard0", "u_shard1", "u_shard2", "u_shard3")
HEADER = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n"
SRAM_MW = {"fakeram_256x64": 0.6, "fakeram_256x128": 2.6}  # the configurations' macro_mw


def check(*arguments):
    result = subprocess.run([sys.executable, str(ROOT / "checks" / "virus.py"), *arguments], cwd=ROOT,
                            capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def keys_by_shard(count):
    """count keys on distinct entries of each shard, for instrument INSTRUMENT under SEED."""
    found, entries = {shard: [] for shard in range(4)}, set()
    for participant in range(1 << 16):
        shard, index = key_hash(participant, INSTRUMENT, SEED)
        if len(found[shard]) < count and (shard, index) not in entries:
            entries.add((shard, index))
            found[shard].append((participant, INSTRUMENT))
        if all(len(keys) == count for keys in found.values()):
            return found


def write_stimulus(path, order):
    """One configuration packet, then an order event for each shard number in order, one per cycle,
    with each shard's price and quantity flipping between 0101 and 1010."""
    keys = keys_by_shard(len(order))
    used = {shard: 0 for shard in range(4)}
    lines = [(PRESENT, configure(HASH_SEED, SEED))]
    for number, shard in enumerate(order):
        pattern = used[shard] % 2
        key = keys[shard][used[shard]]
        used[shard] += 1
        price, quantity = (0x555555, 0x55555) if pattern == 0 else (0xAAAAAA, 0xAAAAA)
        if number % 2:
            event = add(key, 0, 0x100 + number, price, quantity, 1000)
        else:
            event = fill(key, 1, quantity, 1000, 0, price)
        lines.append((PRESENT | DRAIN | MARK | 4 if number == 0 else PRESENT, event))
    path.write_text("// synthetic\n" + "".join(f"{control:04x}{event:032x}\n" for control, event in lines))
    return len(lines)


def write_run(folder, name, rows, power_mw, events, cycles=100):
    """A sign-off run folder with its report, instance power, power log and bench log."""
    (folder / "power").mkdir(parents=True)
    (folder / "activity").mkdir()
    figures = {"power_mw": power_mw, "workload_ns": round(cycles * PERIOD_NS, 3), "period_clk_ns": PERIOD_NS,
               "workload_energy_nj": power_mw * cycles * PERIOD_NS / 1e3}
    figures.update({f"{group}_power_mw": 1.0 for group in
                    ("internal", "switching", "leakage", "clock", "sequential", "combinational", "macro")})
    checks = {"power": {"status": "pass", "notes": ["power and IR drop are estimates"], "items": [
        {"name": "annotated", "status": "pass", "text": "98 % (at least 95), of 50 pins"}]}}
    (folder / "report.json").write_text(json.dumps(
        {"name": name, "verdict": "PASS", "figures": figures, "checks": checks, "inputs": {}}))
    (folder / "power" / "instances.tsv").write_text(
        HEADER + "".join(f"{instance}\t{cell}\t0\t0\t0\t{watts!r}\n" for instance, cell, watts in rows))
    (folder / "power" / "power.log").write_text("[WARNING STA-1212] a library line\nPINS 50\nSCRIPT FINISHED\n")
    (folder / "power" / "unannotated.txt").write_text("u_a/A\n")
    for cell in SRAM_MW:
        (folder / "power" / f"{cell}.lib").write_text(
            f"library({cell}) {{\n  nom_voltage : 0.7;\n  operating_conditions(tt_1.0_25.0) {{\n  }}\n}}\n")
    (folder / "activity" / "run.log.cmd").write_text("cd /project && bench +test=workload +period_ns=1.176\n")
    (folder / "activity" / "run.log").write_text(
        f"FIGURE virus_kevent_cycles 12\n{events} events accepted, 3 alerts checked, {cycles} cycles\nBENCH PASS\n")


class VirusRecord(unittest.TestCase):

    def setUp(self):
        scratch = tempfile.TemporaryDirectory()
        self.addCleanup(scratch.cleanup)
        self.folder = Path(scratch.name)
        self.stimulus = self.folder / "workload.events.hex"
        self.shard_run = self.folder / "shard"
        self.top_run = self.folder / "top"

    def make(self, order=tuple(range(4)) * 3):
        events = write_stimulus(self.stimulus, order)

        # 2 mW of cells and 2.4 mW of Liberty in each SRAM, so 24 mW with the additions
        shard = [("_1_", "INVx1_ASAP7_75t_R", 1.5e-3), ("_2_", "DFFHQNx1_ASAP7_75t_R", 0.5e-3)]
        shard += [(f"u_order_ram{n}.u_macro", "fakeram_256x64", 2.4e-3) for n in range(4)]
        shard += [(f"u_state_ram{n}.u_macro", "fakeram_256x128", 2.4e-3) for n in range(2)]
        shard_mw = 2.0 + 6 * 2.4 + 4 * SRAM_MW["fakeram_256x64"] + 2 * SRAM_MW["fakeram_256x128"]
        write_run(self.shard_run, "orchid_shard", shard, shard_mw, events)

        top = [("_7_", "BUFx2_ASAP7_75t_R", 3e-3), *((name, "orchid_shard", 0.0) for name in SHARDS)]
        top += [(f"u_touch_ram{n}.u_macro", "fakeram_256x64", 2.4e-3) for n in range(2)]
        write_run(self.top_run, "orchid_top", top, 3.0 + 2 * 3.0 + 4 * shard_mw, events)

    def run_check(self):
        return check("--stimulus", str(self.stimulus), "--shard-run", str(self.shard_run),
                     "--top-run", str(self.top_run))

    def test_record(self):
        self.make()
        status, output = self.run_check()
        self.assertEqual(status, 0, output)
        self.assertIn("13 events, 12 of them in the virus run", output)
        self.assertIn("12 distinct keys on 12 keyed-state entries, an entry comes back never", output)
        self.assertIn("shard 3: 3 events (25.00%)", output)
        self.assertIn("annotated orchid_top: 49 of 50 pins (98.00%)", output)
        self.assertIn("level orchid_top: own cells 3.00 mW, own SRAMs 6.00 mW", output)
        self.assertIn("typical-only Liberty view", output)
        self.assertIn("virus_record events 12 cycles 100 kevent_cycles 12 shard_pct 25.0/25.0/25.0/25.0"
                      " annotated_pct 98.00/98.00 power_mw 105.00 (top 9.00 + 4 x 24.00)", output)

    def test_missing_report(self):
        self.make()
        (self.top_run / "report.json").unlink()
        status, output = self.run_check()
        self.assertEqual(status, 1, output)
        self.assertIn("fail: no ", output)
        self.assertIn("top/report.json", output)

    def test_unparsed_bench_line(self):
        self.make()
        (self.shard_run / "activity" / "run.log").write_text(
            "FIGURE virus_kevent_cycles 12\n13 events accepted, 3 alerts checked, many cycles\nBENCH PASS\n")
        status, output = self.run_check()
        self.assertEqual(status, 1, output)
        self.assertIn("fail: unparsed line 2 of", output)

    def test_uneven_shares(self):
        # 14 events: shard 0 takes 5 (35.7%) and shard 3 two
        self.make((0, 1, 2, 3, 0, 1, 2, 0, 3, 1, 2, 0, 1, 0))
        status, output = self.run_check()
        self.assertEqual(status, 1, output)
        self.assertIn("fail: shard 0 takes 35.71% of the events, outside 25 +- 2%", output)

    def test_entry_again_too_soon(self):
        self.make()
        lines = self.stimulus.read_text().splitlines()
        lines[7] = lines[7][:4] + lines[3][4:]
        self.stimulus.write_text("\n".join(lines) + "\n")
        status, output = self.run_check()
        self.assertEqual(status, 1, output)
        self.assertIn("an entry comes back after 4 events", output)

    def test_gap_in_stream(self):
        self.make()
        lines = self.stimulus.read_text().splitlines()
        lines[5] = "8002" + lines[5][4:]
        self.stimulus.write_text("\n".join(lines) + "\n")
        status, output = self.run_check()
        self.assertEqual(status, 1, output)
        self.assertIn("not one event per cycle", output)

    def test_top_with_another_shard_run(self):
        self.make()
        report = json.loads((self.shard_run / "report.json").read_text())
        path = self.shard_run / "power" / "instances.tsv"
        path.write_text(path.read_text().replace("\t0.0015\n", "\t0.0025\n"))
        report["figures"]["power_mw"] += 1.0
        (self.shard_run / "report.json").write_text(json.dumps(report))
        status, output = self.run_check()
        self.assertEqual(status, 1, output)
        self.assertIn("so the shard run is not the one that the top's run took", output)


if __name__ == "__main__":
    unittest.main()
