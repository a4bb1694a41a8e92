import math

import odb

from stage import Stage

stage = Stage("5_1_global")
block = stage.block
core = block.getCoreArea()
chain_ports = [int(index) for index in stage.items("$scan_chain_ports")]
limit = int(stage.setting("scan_chain_limit"))
margin = int(stage.tcl("expr {[info exists scan_chain_margin] ? $scan_chain_margin : 0}"))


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


def center(box):
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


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


def link(net, members):
    """Thread the flops from net, each SI on the net before it, and return the last QN net."""
    for flop in members:
        flop.findITerm("SI").connect(net)
        net = output_net(flop.findITerm("QN"))
    return net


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


# SHARD CHAINS
# Each scan_in that the RTL wires to a shard copy gets a segment of top flops ahead
# of the copy. The path runs from the port to the copy's scan_in pin.
segments = []
for bterm in block.getBTerms():
    name = bterm.getName()
    if not name.startswith("scan_in[") or int(name[8:-1]) in chain_ports or bterm.getNet() is None:
        continue
    pins = [iterm for iterm in bterm.getNet().getITerms()
            if iterm.getInst().getMaster().isBlock() and iterm.getMTerm().getName().startswith("scan_in[")]
    if len(pins) != 1:
        raise SystemExit(f"{name} reaches {len(pins)} block scan inputs")
    _, x, y = bterm.getFirstPinLocation()
    segments.append({"index": int(name[8:-1]), "net": bterm.getNet(), "pin": pins[0],
                     "start": (x, y), "end": center(pins[0].getBBox())})
segments.sort(key=lambda segment: segment["index"])

# SIZES
# The top's own chains are filled up to the limit less the margin, and the rest of
# its flops are shared evenly among the segments.
flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
length = math.ceil(len(flops) / len(chain_ports))
overflow = 0
if length > limit - margin and segments:
    length = limit - margin
    overflow = len(flops) - length * len(chain_ports)
for number, segment in enumerate(segments):
    segment["quota"] = overflow // len(segments) + (number < overflow % len(segments))
# A chain above the limit is stitched all the same and reported, so that the
# floorplan check shows the miss on a complete database.
if length > limit:
    print(f"warning: {len(flops)} scan flops need chains of {length}, above the limit of {limit}")


# SEGMENT FLOPS
# The segments of one shard copy share a corridor from the ports to its pins. The
# copy takes the flops nearest its path while it has room, and its share is cut
# into lanes side by side, one a segment, each ordered from its port to the pin.
def along(point, line):
    (x0, y0), (x1, y1) = line
    dx, dy = x1 - x0, y1 - y0
    t = min(1.0, max(0.0, ((point[0] - x0) * dx + (point[1] - y0) * dy) / (dx * dx + dy * dy)))
    return t, math.hypot(point[0] - x0 - t * dx, point[1] - y0 - t * dy)


def offset(point, line):
    (x0, y0), (x1, y1) = line
    return ((point[0] - x0) * (y1 - y0) - (point[1] - y0) * (x1 - x0)) / math.dist(*line)


def mean(points):
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


by_name = {flop.getName(): flop for flop in flops}
places = {name: center(flop.getBBox()) for name, flop in by_name.items()}
copies = {}
for segment in segments:
    copies.setdefault(segment["pin"].getInst().getName(), []).append(segment)
lines = {copy: (mean([segment["start"] for segment in group]), mean([segment["end"] for segment in group]))
         for copy, group in copies.items()}
room = {copy: sum(segment["quota"] for segment in group) for copy, group in copies.items()}
candidates = sorted((along(places[name], lines[copy])[1], copy, name)
                    for name in by_name for copy in copies if room[copy])
shares = {copy: [] for copy in copies}
taken = set()
for _, copy, name in candidates:
    if name not in taken and len(shares[copy]) < room[copy]:
        shares[copy].append(name)
        taken.add(name)
for copy, group in copies.items():
    line = lines[copy]
    share = sorted(shares[copy], key=lambda name: offset(places[name], line))
    lanes = sorted(group, key=lambda segment: offset(segment["start"], line) + offset(segment["end"], line))
    for segment in lanes:
        own_line = (segment["start"], segment["end"])
        segment["flops"] = sorted(share[:segment["quota"]], key=lambda name: along(places[name], own_line)[0])
        share = share[segment["quota"]:]

# OWN CHAINS
# The remaining flops are taken along a serpentine of horizontal bands eight rows
# high, and the path is cut into equal chains, so each chain covers a band.
band_height = 8 * block.getRows()[0].getSite().getHeight()


def serpentine(inst):
    x, y = inst.getLocation()
    band = (y - core.yMin()) // band_height
    return (band, x if band % 2 == 0 else -x)


own = sorted((flop for flop in flops if flop.getName() not in taken), key=serpentine)

# STITCH
# SDFH has only QN, so every link inverts.
for chain, index in enumerate(chain_ports):
    chain_flops = own[chain * length:(chain + 1) * length]
    _, net = port_net(f"scan_in[{index}]")
    end_chain(f"scan_out[{index}]", link(net, chain_flops))
    print(f"chain {index}: {len(chain_flops)} flops, scan_in[{index}] to scan_out[{index}]")

for segment in segments:
    pin = segment["pin"]
    if segment["flops"]:
        pin.disconnect()
        pin.connect(link(segment["net"], [by_name[name] for name in segment["flops"]]))
    points = [segment["start"]] + [places[name] for name in segment["flops"]] + [segment["end"]]
    wire = sum(abs(x1 - x0) + abs(y1 - y0) for (x0, y0), (x1, y1) in zip(points, points[1:]))
    print(f"chain {segment['index']}: {len(segment['flops'])} flops ahead of "
          f"{pin.getInst().getName()}/{pin.getMTerm().getName()}, links {wire / stage.dbu:.0f} um")

stage.save("5_2_stitch")
