import os
import signal
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build"
SCRATCH = BUILD / "checks"
LEVELS = ("orchid_shard", "orchid_top")
SHARDS = ("u_shard0", "u_shard1", "u_shard2", "u_shard3")
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"

# Unless one is named, the stage is the final database, else the last numbered step of stage 6
# (clock tree, routing), else the placement.
THREADS = 4


class CheckError(Exception):
    pass


def pin_threads():
    """Keep this process and its tools on four CPUs, the last ones of the allowed set
    unless CHECK_CPUS (a list such as 8-11) names others."""
    allowed = sorted(os.sched_getaffinity(0))
    named = os.environ.get("CHECK_CPUS")
    if named:
        cpus = set()
        for part in named.split(","):
            low, _, high = part.partition("-")
            cpus.update(range(int(low), int(high or low) + 1))
    else:
        cpus = set(allowed[-THREADS:])
    os.sched_setaffinity(0, cpus)


def database(level, stage=None):
    steps = sorted((path.stem for path in (BUILD / level).glob("6_[0-9]*_*.odb")),
                   key=lambda name: int(name.split("_")[1]), reverse=True)
    names = [stage] if stage else ["6_final", *steps, "5_place"]
    for name in names:
        path = BUILD / level / f"{name}.odb"
        if path.exists():
            return path
    raise CheckError(f"no database {' or '.join(n + '.odb' for n in names)} in build/{level}")


def run(command, log, timeout, env=None):
    """Run a tool from the project's root with its output in log; a failure or a time-out raises.
    The tool runs in a process group of its own, so that a time-out also ends its children."""
    log.parent.mkdir(parents=True, exist_ok=True)
    full_env = dict(os.environ, **(env or {}))
    with open(log, "w") as output:
        try:
            process = subprocess.Popen(command, cwd=ROOT, env=full_env, stdout=output,
                                       stderr=subprocess.STDOUT, start_new_session=True)
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not installed")
        try:
            returncode = process.wait(timeout=timeout)
        except BaseException:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            if sys.exc_info()[0] is subprocess.TimeoutExpired:
                raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
            raise
    if returncode != 0:
        tail = log.read_text(errors="replace").splitlines()[-15:]
        raise CheckError(f"{command[0]} exited with {returncode}, see {log}\n" + "\n".join(tail))


def fresh(target, *sources):
    return target.exists() and all(target.stat().st_mtime >= s.stat().st_mtime for s in sources)


def export(level, odb, folder, parasitics=False):
    """Write the level's netlist, and on request its estimated parasitics, from a database."""
    folder.mkdir(parents=True, exist_ok=True)
    netlist = folder / f"{level}.v"
    spef = folder / f"{level}.spef"
    script = ROOT / "checks" / "export.tcl"
    wanted = [netlist, spef] if parasitics else [netlist]
    if all(fresh(path, odb, script) for path in wanted):
        return netlist, spef if parasitics else None
    # Written under other names and then renamed, so that a check running beside this one
    # never reads a half-written netlist.
    env = {"LEVEL": level, "THREADS": str(THREADS), "DATABASE": str(odb), "NETLIST": f"{netlist}.tmp"}
    if parasitics:
        env["SPEF"] = f"{spef}.tmp"
    run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(THREADS), str(script)],
        folder / f"{level}_export.log", 1800, env)
    for path in wanted:
        written = Path(f"{path}.tmp")
        if not written.exists():
            raise CheckError(f"the export wrote no {path}")
        os.replace(written, path)
    return netlist, spef if parasitics else None


def relative(path):
    text = os.path.relpath(os.path.abspath(path), ROOT)
    return str(path) if text.startswith("..") else text


def main(body):
    """Run a check's body; any error of its own is a failure with exit status 1."""
    signal.signal(signal.SIGTERM, lambda *_: sys.exit(1))
    try:
        passed = body()
    except CheckError as error:
        print(f"fail: {error}")
        sys.exit(1)
    sys.exit(0 if passed else 1)
