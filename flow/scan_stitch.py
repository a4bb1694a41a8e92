import math

import odb

from stage import Stage

stage = Stage("5_1_global")
block = stage.block
core = block.getCoreArea()
chain_ports = [int(index) for index in stage.items("$scan_chain_ports")]
limit = int(stage.setting("scan_chain_limit"))


def port_net(name):
    bterm = block.findBTerm(name)
    if bterm is None:
        raise SystemExit(f"no port {name}")
    net = bterm.getNet()
    if net is None:
        net = odb.dbNet.create(block, name)
        bterm.connect(net)
    return bterm, net


def output_net(iterm):
    net = iterm.getNet()
    if net is None:
        net = odb.dbNet.create(block, f"scan_{iterm.getInst().getName()}_QN")
        iterm.connect(net)
    return net


def is_tie(inst):
    return inst.getMaster().getName().startswith("TIE")


def drivers(net):
    return [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]


def remove_ties(net):
    """Destroy a tie net and its tie cells once nothing but the ties is left on it."""
    ties = [iterm.getInst() for iterm in net.getITerms() if is_tie(iterm.getInst())]
    if len(net.getITerms()) == len(ties) and not net.getBTerms():
        for tie in ties:
            odb.dbInst.destroy(tie)
        odb.dbNet.destroy(net)


def end_chain(name, net):
    """Drive scan_out from the chain's last net in place of its tie."""
    # Synthesis buffers the tied port, so the buffer is kept and only its input
    # moves. A buffer left on a dead net is written under the port's name, which
    # gives the port a second driver in the netlist.
    scan_out, port_side = port_net(name)
    sources = drivers(port_side)
    if len(sources) != 1:
        raise SystemExit(f"{name} has {len(sources)} drivers")
    driver = sources[0].getInst()
    if is_tie(driver):
        scan_out.disconnect()
        scan_out.connect(net)
        remove_ties(port_side)
        return
    inputs = [iterm for iterm in driver.getITerms() if iterm.isInputSignal()]
    tied = inputs[0].getNet() if len(inputs) == 1 else None
    if (not driver.getMaster().getName().startswith("BUF") or tied is None
            or not all(is_tie(iterm.getInst()) for iterm in drivers(tied))):
        raise SystemExit(f"{name} is driven by {driver.getName()}, not a tied buffer")
    inputs[0].disconnect()
    inputs[0].connect(net)
    remove_ties(tied)


# ORDER
# Flops are taken along a serpentine of horizontal bands eight rows high, and
# the path is cut into equal chains, so each chain covers a band of the block.
band_height = 8 * block.getRows()[0].getSite().getHeight()
flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]


def serpentine(inst):
    x, y = inst.getLocation()
    band = (y - core.yMin()) // band_height
    return (band, x if band % 2 == 0 else -x)


flops.sort(key=serpentine)
# A chain above the limit is stitched all the same and reported, so that the
# floorplan check shows the miss on a complete database.
length = math.ceil(len(flops) / len(chain_ports))
if length > limit:
    print(f"warning: {len(flops)} scan flops need chains of {length}, above the limit of {limit}")

# STITCH
# SDFH has only QN, so every link inverts.
for chain, index in enumerate(chain_ports):
    members = flops[chain * length:(chain + 1) * length]
    _, net = port_net(f"scan_in[{index}]")
    for flop in members:
        flop.findITerm("SI").connect(net)
        net = output_net(flop.findITerm("QN"))

    end_chain(f"scan_out[{index}]", net)
    print(f"chain {index}: {len(members)} flops, scan_in[{index}] to scan_out[{index}]")

stage.save("5_2_stitch")
