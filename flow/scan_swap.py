import re

import odb

from stage import Stage, plain_name

stage = Stage("3_pdn")
block = stage.block
db = stage.tech.getDB()
scan_enable = block.findNet(stage.setting("scan_enable_port"))
if scan_enable is None:
    raise SystemExit("no scan enable net")
scan_clocks = set(stage.items("$scan_clocks"))
excluded_names = stage.items("$scan_exclude")


def clock_root(inst):
    """The port that clocks a flop, traced back through buffers, inverters and clock gates."""
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None
        driver = drivers[0].getInst()
        inputs = [iterm for iterm in driver.getITerms()
                  if iterm.isInputSignal() and iterm.getMTerm().getName() in ("A", "CLK")]
        if not inputs:
            return None
        net = inputs[0].getNet()
    return None


# SWAP
swapped = 0
skipped = {}
for inst in list(block.getInsts()):
    match = re.fullmatch(r"DFFHQNx(\d)_ASAP7_75t_(\w+)", inst.getMaster().getName())
    if match is None:
        continue
    name = plain_name(inst)
    reason = next((part for part in excluded_names if part in name), None)
    if reason is None and clock_root(inst) not in scan_clocks:
        reason = f"clock {clock_root(inst)}"
    if reason is not None:
        skipped[reason] = skipped.get(reason, 0) + 1
        continue
    # swapMaster needs equal pin lists, so the scan flop is a new instance
    # of the same name that takes over the connections.
    scan_master = db.findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
    instance_name = inst.getName()
    connections = [(iterm.getMTerm().getName(), iterm.getNet()) for iterm in inst.getITerms()
                   if iterm.getNet() is not None and iterm.getSigType() not in ("POWER", "GROUND")]
    odb.dbInst.destroy(inst)
    scan_flop = odb.dbInst.create(block, scan_master, instance_name)
    for pin, net in connections:
        scan_flop.findITerm(pin).connect(net)
    scan_flop.findITerm("SE").connect(scan_enable)
    swapped += 1

stage.tcl("global_connect")

# REPORT
flops = sum(1 for inst in block.getInsts() if inst.getMaster().isSequential())
print(f"scan flops {swapped}")
for reason, count in sorted(skipped.items()):
    print(f"left off the chains ({reason}) {count}")
print(f"other sequential cells {flops - swapped - sum(skipped.values())}")
if swapped == 0:
    raise SystemExit("no flop was swapped")

stage.save("4_scan")
