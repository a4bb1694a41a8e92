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

    scan_out, tied_net = port_net(f"scan_out[{index}]")
    scan_out.disconnect()
    scan_out.connect(net)
    tie_cells = [iterm.getInst() for iterm in tied_net.getITerms()
                 if iterm.getInst().getMaster().getName().startswith("TIE")]
    if len(tied_net.getITerms()) == len(tie_cells) and not tied_net.getBTerms():
        for tie_cell in tie_cells:
            odb.dbInst.destroy(tie_cell)
        odb.dbNet.destroy(tied_net)
    print(f"chain {index}: {len(members)} flops, scan_in[{index}] to scan_out[{index}]")

stage.save("5_2_stitch")
