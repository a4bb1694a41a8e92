import json
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
HEADER = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n"


def check(*arguments):
    result = subprocess.run([sys.executable, str(ROOT / "checks" / "ir_top.py"), *arguments], cwd=ROOT,
                            capture_output=True, text=True, timeout=300)
    return result.returncode, result.stdout + result.stderr


class BadInputs(unittest.TestCase):

    def setUp(self):
        scratch = tempfile.TemporaryDirectory()
        self.addCleanup(scratch.cleanup)
        self.folder = Path(scratch.name)
        self.run_folder = self.folder / "run"
        (self.run_folder / "power").mkdir(parents=True)
        (self.run_folder / "report.json").write_text(json.dumps({"name": "orchid_top"}))

    def test_instance_line_without_total(self):
        (self.run_folder / "power" / "instances.tsv").write_text(
            HEADER + "u_shard0\torchid_shard\t0.0\t0.0\t0.0\t0.0\n_15075_\tINVx1_ASAP7_75t_R\t2.9e-11\t6.2e-11\n")
        status, output = check(str(self.run_folder))
        self.assertEqual(status, 1, output)
        self.assertIn("unparsed line 3", output)

    def test_bump_list_without_vss(self):
        bumps = self.folder / "bumps.txt"
        bumps.write_text("VDD 12.5 12.5\nVDD 62.5 12.5\n")
        status, output = check(str(self.run_folder), "--bumps", str(bumps))
        self.assertEqual(status, 1, output)
        self.assertIn("leaves VSS unfed", output)


if __name__ == "__main__":
    unittest.main()
