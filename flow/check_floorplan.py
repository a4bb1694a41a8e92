import re
import sys

from channel_cells import channel_role, is_buffer, kind, x_center, y_center
from stage import Stage, plain_name

# TARGETS
# From the specification: utilization, layers, pin sides, orientations and scan.
TARGETS = {
    "orchid_shard": {
        "utilization": (0.50, 0.54),
        "min_halo": 2.0,
        "signal_layers": ("M2", "M6"),
        "pin_layers": {"M6"},
        "supply_layers": {"M1", "M2", "M5", "M6"},
        "chains": 4,
        "segments": 0,
        "chain_limit": 1500,
        # pin edge of each macro column, from the west
        "macro_facing": {"order_outer": "E", "order_inner": "W", "state_outer": "E", "state_inner": "W"},
    },
    "orchid_top": {
        "utilization": None,
        "min_halo": 2.0,
        "signal_layers": ("M2", "M7"),
        "pin_layers": {"M4", "M5", "M6"},
        "supply_layers": {"M1", "M2", "M5", "M6", "M7", "M8", "M9"},
        "chains": 4,
        "segments": 16,
        "chain_limit": 1500,
        "max_channel": 10.0,
        "shard_orientation": {"NW": "R0", "SW": "MX", "NE": "MY", "SE": "R180"},
        "aspect_ratio": (1.595, 1.605),
        "max_die_area": 102700.0,
        # the library's max_transition, for the nets that cross a channel
        "max_slew": 320.0,
    },
}

stage = Stage("5_place", sys.argv[1] if len(sys.argv) > 1 else None)
block = stage.block
target = TARGETS[stage.level]
um = stage.dbu
core = block.getCoreArea()
die = block.getDieArea()
failures = []
checks = 0


def verdict(name, problems):
    global checks
    checks += 1
    if problems:
        failures.append(name)
        print(f"fail: {name}")
        for problem in problems[:20]:
            print(f"  {problem}")
    else:
        print(f"pass: {name}")


macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]

# UTILIZATION
if target["utilization"]:
    used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in macros + cells)
    utilization = used / (core.dx() * core.dy())
    low, high = target["utilization"]
    verdict(f"utilization {100 * utilization:.1f}% within {100 * low:.0f} to {100 * high:.0f}%",
            [] if low <= utilization <= high else [f"cells and macros fill {100 * utilization:.1f}% of the core"])

# KEEP-OUTS
halo = stage.number("macro_halo")
problems = [] if halo >= target["min_halo"] else [f"flow halo {halo} um below {target['min_halo']} um"]
keep_out = stage.dbu_of(halo)
for macro in macros:
    box = macro.getBBox()
    for inst in cells:
        if inst.getPlacementStatus() == "NONE" or inst.getMaster().getType() == "ENDCAP":
            continue
        other = inst.getBBox()
        if (other.xMin() < box.xMax() + keep_out and box.xMin() - keep_out < other.xMax()
                and other.yMin() < box.yMax() + keep_out and box.yMin() - keep_out < other.yMax()):
            problems.append(f"{plain_name(inst)} inside the halo of {plain_name(macro)}")
verdict(f"no cell within {halo} um of a macro", problems)


# MACROS
def pin_edge(macro):
    """The edge that holds the signal pins of a macro as placed."""
    box = macro.getBBox()
    x = [x_center(iterm.getBBox()) for iterm in macro.getITerms()
         if iterm.getMTerm().getSigType() == "SIGNAL"]
    return "W" if sum(x) / len(x) < x_center(box) else "E"


if stage.level == "orchid_shard":
    problems = []
    west_to_east = []
    for column in stage.items("$macro_columns"):
        orientation, _, *parts = stage.items(f"$macro_column({column})")
        stack_top = core.yMax()
        for part in parts:
            macro = next((m for m in macros if part in plain_name(m)), None)
            if macro is None:
                problems.append(f"{column}: no macro {part}")
                continue
            west_to_east.append((macro.getBBox().xMin(), column))
            if macro.getOrient() != orientation:
                problems.append(f"{plain_name(macro)} is {macro.getOrient()}, the flow sets {orientation}")
            facing = pin_edge(macro)
            if facing != target["macro_facing"][column]:
                problems.append(f"{plain_name(macro)} has its pins {facing}, the plan faces them {target['macro_facing'][column]}")
            # each stack hangs from the north edge without gaps
            if stack_top - macro.getBBox().yMax() > stage.dbu_of(0.1):
                problems.append(f"{plain_name(macro)} is not against the north edge or the macro above")
            stack_top = macro.getBBox().yMin()
    order = [column for _, column in sorted(west_to_east)]
    expected = sorted(order, key=list(target["macro_facing"]).index)
    if order != expected:
        problems.append(f"columns from the west are {' '.join(dict.fromkeys(order))}")
    verdict(f"{len(macros)} macros in their columns, orientations and pin edges", problems)
else:
    problems = []
    shards = [m for m in macros if m.getMaster().getName() == "orchid_shard"]
    middle_x, middle_y = x_center(die), y_center(die)
    boxes = {}
    for shard in shards:
        box = shard.getBBox()
        corner = ("N" if y_center(box) > middle_y else "S") + ("W" if x_center(box) < middle_x else "E")
        boxes[corner] = box
        if shard.getOrient() != target["shard_orientation"][corner]:
            problems.append(f"{plain_name(shard)} at {corner} is {shard.getOrient()}")
    if len(boxes) != 4:
        problems.append(f"shards found at {' '.join(sorted(boxes))}")
    else:
        for side in ("W", "E"):
            channel = boxes["N" + side].yMin() - boxes["S" + side].yMax()
            if not 0 < channel <= stage.dbu_of(target["max_channel"]):
                problems.append(f"{side} channel is {channel / um:.2f} um")
    verdict("shards mirrored into their corners, channels at most "
            f"{target['max_channel']} um", problems)

    # OUTLINE
    ratio = die.dx() / die.dy()
    die_area = die.dx() * die.dy() / um ** 2
    low, high = target["aspect_ratio"]
    problems = []
    if not low <= ratio <= high:
        problems.append(f"the die is {ratio:.3f}:1")
    if die_area > target["max_die_area"]:
        problems.append(f"the die is {die_area:,.0f} um2")
    verdict(f"die {die.dx() / um:.3f} x {die.dy() / um:.3f} um ({ratio:.3f}:1, {die_area:,.0f} um2) "
            f"within {low} to {high}:1 and {target['max_die_area']:,.0f} um2", problems)

# PINS
problems = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    pins = bterm.getBPins()
    if not pins:
        problems.append(f"{bterm.getName()} is not placed")
        continue
    box = pins[0].getBBox()
    layer = pins[0].getBoxes()[0].getTechLayer().getName()
    if layer not in target["pin_layers"]:
        problems.append(f"{bterm.getName()} on {layer}")
    edge = ("W" if box.xMin() <= die.xMin() else "E" if box.xMax() >= die.xMax()
            else "S" if box.yMin() <= die.yMin() else "N" if box.yMax() >= die.yMax() else "inside")
    if stage.level == "orchid_shard":
        wanted = stage.setting("column_side")
        half = "S" if stage.setting("channel_side") == "S" else "N"
        in_half = y_center(box) < y_center(die) if half == "S" else y_center(box) > y_center(die)
        if edge != wanted or not in_half:
            problems.append(f"{bterm.getName()} on edge {edge}, not in the {half} half of edge {wanted}")
    else:
        name = bterm.getName()
        wanted = "W" if name.startswith("evt_") else "E" if name.startswith("alert_") else "S"
        if edge != wanted:
            problems.append(f"{name} on edge {edge}, not {wanted}")
        elif wanted in ("W", "E"):
            # centred on the channel between the shards of that side
            channel_middle = (boxes["N" + wanted].yMin() + boxes["S" + wanted].yMax()) / 2
            low, high = (stage.dbu_of(float(v)) for v in stage.items(f"$pin_span({wanted})"))
            if abs((low + high) / 2 - channel_middle) > stage.dbu_of(1.0):
                problems.append(f"the {wanted} pin span is not centred on the channel")
            if not low <= y_center(box) <= high:
                problems.append(f"{name} outside its span")
verdict("every port on its edge and layer", problems)


# SCAN CHAINS
def next_scan_inputs(net):
    """Scan inputs, shard scan inputs and output ports that a net reaches through
    buffers, inverters and the lock-up latches that the clock tree stage adds
    (D to Q). Flops come back as instances, and the others as names."""
    found, nets, seen = [], [net], set()
    while nets:
        net = nets.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        for bterm in net.getBTerms():
            if bterm.getName().startswith("scan_out["):
                found.append(bterm.getName())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if pin == "SI":
                found.append(inst)
            elif inst.getMaster().isBlock() and pin.startswith("scan_in["):
                found.append(f"{inst.getName()}/{pin}")
            elif is_buffer(inst) or (inst.getMaster().getName().startswith("DLL") and pin == "D"):
                nets.extend(out.getNet() for out in inst.getITerms() if out.isOutputSignal())
    return found


problems = []
scan_flops = {inst.getName() for inst in cells if inst.getMaster().getName().startswith("SDFH")}
on_chains = set()


def trace(index, end):
    """The flops from scan_in[index] to the end that the plan gives the chain."""
    start = block.findBTerm(f"scan_in[{index}]")
    net = start.getNet() if start else None
    members = []
    while True:
        reached = next_scan_inputs(net)
        if len(reached) != 1:
            problems.append(f"chain {index} splits or ends after {len(members)} flops ({len(reached)} loads)")
            return members
        step = reached[0]
        if isinstance(step, str):
            if step != end:
                problems.append(f"chain {index} ends at {step}, not {end}")
            return members
        if step.getName() in on_chains:
            problems.append(f"chain {index} loops at {plain_name(step)}")
            return members
        on_chains.add(step.getName())
        members.append(step)
        net = step.findITerm("QN").getNet()


chain_ports = [int(index) for index in stage.items("$scan_chain_ports")]
if len(chain_ports) != target["chains"]:
    problems.append(f"the flow stitches {len(chain_ports)} chains, the plan has {target['chains']}")
limit = min(int(stage.setting("scan_chain_limit")), target["chain_limit"])
for index in chain_ports:
    length = len(trace(index, f"scan_out[{index}]"))
    if length > limit:
        problems.append(f"chain {index} holds {length} flops, above {limit}")
    print(f"  chain {index}: {length} flops")

# Chain 4k+4+j runs through a segment of top flops into u_shard<k>/scan_in[j],
# and from its scan_out[j] straight to the port.
segments = []
for shard in sorted((m for m in macros if m.getMaster().getName() == "orchid_shard"), key=plain_name):
    number = int(re.search(r"(\d+)$", shard.getName()).group(1))
    for chain in range(4):
        index = 4 * number + 4 + chain
        if block.findBTerm(f"scan_in[{index}]") is None:
            problems.append(f"no scan_in[{index}] for {shard.getName()}")
            continue
        segments.append(len(trace(index, f"{shard.getName()}/scan_in[{chain}]")))
        exit_net = shard.findITerm(f"scan_out[{chain}]").getNet()
        reached = next_scan_inputs(exit_net)
        if reached != [f"scan_out[{index}]"]:
            problems.append(f"{shard.getName()}/scan_out[{chain}] does not reach scan_out[{index}] alone")
        print(f"  chain {index}: {segments[-1]} flops, then {shard.getName()}/scan_in[{chain}]")
if len(segments) != target["segments"]:
    problems.append(f"{len(segments)} chains run through the shards, the plan has {target['segments']}")
if segments and max(segments) - min(segments) > 1:
    problems.append(f"the segments ahead of the shards hold {min(segments)} to {max(segments)} flops")

left_off = scan_flops - on_chains
if left_off:
    problems.append(f"{len(left_off)} scan flops on no chain")
exclude_parts = stage.items("$scan_exclude")
excluded = [plain_name(block.findInst(name)) for name in on_chains
            if any(part in plain_name(block.findInst(name)) for part in exclude_parts)]
if excluded:
    problems.append(f"{len(excluded)} flops of synchronizers on the chains, such as {excluded[0]}")
shares = f" and {len(segments)} segments of {min(segments)} to {max(segments)} ahead of the shards" if segments else ""
verdict(f"{len(chain_ports)} chains of at most {limit} flops{shares} hold every scan flop", problems)

# ROUTING LAYERS
problems = []
low, high = stage.items("$signal_layers")
if (low, high) != target["signal_layers"]:
    problems.append(f"the flow routes {low} to {high}, the plan {' to '.join(target['signal_layers'])}")
for net in block.getNets():
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getWireShapeType() not in ("STRIPE", "FOLLOWPIN", "RING"):
                continue
            layer = box.getTechLayer().getName()
            if layer not in target["supply_layers"] and f"{net.getName()} {layer}" not in problems:
                problems.append(f"{net.getName()} {layer}")
verdict(f"signals on {' to '.join(target['signal_layers'])}, supplies on "
        f"{' '.join(sorted(target['supply_layers']))}", problems)


# CHANNELS AND FENCES
def module(name):
    """The first module instance on a hierarchical name."""
    return next((part for part in name.split(".") if part.startswith("u_")), "top")


def register_module(inst, depth=8):
    """The module of the registers that a netlist gate feeds, or of a named cell."""
    if kind(inst) == "logic" and not re.fullmatch(r"_\d+_", plain_name(inst)):
        return module(plain_name(inst))
    found, frontier, seen = {}, [inst], set()
    for _ in range(depth):
        following = []
        for cell in frontier:
            for iterm in cell.getITerms():
                net = iterm.getNet()
                if not iterm.isOutputSignal() or net is None or net.getId() in seen:
                    continue
                seen.add(net.getId())
                for load in net.getITerms():
                    if not load.isInputSignal() or load.getInst().getMaster().isBlock():
                        continue
                    other = load.getInst()
                    if other.getMaster().isSequential():
                        name = module(plain_name(other))
                        found[name] = found.get(name, 0) + 1
                    else:
                        following.append(other)
        if found or not following:
            break
        frontier = following
    return max(found, key=found.get) if found else "unknown"


if stage.level == "orchid_top":
    channels = {}
    for side in ("W", "E"):
        north, south = boxes["N" + side], boxes["S" + side]
        channels[side] = (max(north.xMin(), south.xMin()), south.yMax(),
                          min(north.xMax(), south.xMax()), north.yMin())

    # FENCES
    problems = []
    regions = {region.getName(): region for region in block.getRegions()}
    for name, side, end, parts in zip(*[iter(stage.items("$fences"))] * 4):
        region = regions.get(name)
        if region is None:
            problems.append(f"no fence {name}")
            continue
        if region.getRegionType() != "EXCLUSIVE":
            problems.append(f"fence {name} is {region.getRegionType()}")
        members = {inst.getName() for group in region.getGroups() for inst in group.getInsts()}
        registers = [inst for inst in cells if inst.getMaster().isSequential()
                     and any(plain_name(inst).startswith(part) for part in parts.split())]
        if not registers:
            problems.append(f"no register of fence {name}")
        problems.extend(f"{plain_name(inst)} is not in fence {name}"
                        for inst in registers if inst.getName() not in members)
        outside = [plain_name(block.findInst(member)) for member in members
                   if not any(box.xMin() <= x_center(block.findInst(member).getBBox()) <= box.xMax()
                              and box.yMin() <= y_center(block.findInst(member).getBBox()) <= box.yMax()
                              for box in region.getBoundaries())]
        problems.extend(f"{member} outside fence {name}" for member in outside)
        box = region.getBoundaries()[0]
        print(f"  fence {name}: {len(members)} cells in {box.xMin() / um:.3f} {box.yMin() / um:.3f} "
              f"{box.xMax() / um:.3f} {box.yMax() / um:.3f}")
    verdict("port registers in their exclusive fences", problems)

    # COLUMN
    # Netlist cells outside the fences stand between the two pairs of shards.
    west, east = max(boxes["NW"].xMax(), boxes["SW"].xMax()), min(boxes["NE"].xMin(), boxes["SE"].xMin())
    strays = [plain_name(inst) for inst in cells if kind(inst) == "logic" and inst.getGroup() is None
              and not west <= x_center(inst.getBBox()) <= east]
    verdict(f"every unfenced netlist cell in the column ({len(strays)} outside)",
            [f"{name} outside the column" for name in strays[:19]]
            + ([f"and {len(strays) - 19} more"] if len(strays) > 19 else []))

    # CHANNEL CELLS
    # Only repeaters of nets that run from one end of a channel to the other
    # may stand in it.
    problems = []
    crossing = {}
    for side, (x_low, y_low, x_high, y_high) in channels.items():
        counts = {}
        inside = [inst for inst in cells if inst.getMaster().getType() not in ("CORE_WELLTAP", "ENDCAP")
                  and not plain_name(inst).startswith(("TAP_", "PHY_"))
                  and x_low <= x_center(inst.getBBox()) <= x_high and y_low <= y_center(inst.getBBox()) <= y_high]
        cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in inside)
        for inst in inside:
            what, owner, nets = channel_role(inst, x_low, x_high)
            if what == "logic":
                owner = register_module(inst)
            for net in nets:
                if net.getSigType() != "CLOCK":
                    crossing[net.getName()] = side
            counts[(what, owner)] = counts.get((what, owner), 0) + 1
            if what not in ("repair buffer", "hold buffer", "clock buffer") or owner != "crossing net":
                problems.append(f"{side} channel: {plain_name(inst)} ({what}, {owner})")
        print(f"  {side} channel {(x_high - x_low) / um:.1f} x {(y_high - y_low) / um:.2f} um: "
              f"{len(inside)} cells, {cell_area / um ** 2:.0f} um2")
        for (what, owner), count in sorted(counts.items()):
            print(f"    {what:<15} {owner:<20} {count}")
    if len(problems) > 20:
        problems = problems[:19] + [f"and {len(problems) - 19} more"]
    verdict("channels hold only repeaters of the nets that cross them", problems)

    # CROSSING NETS
    # Slews at SS with placement parasitics, as the flow's own repair sees them.
    stage.tcl("source flow/load.tcl")
    stage.tcl("read_timing_views SS")
    stage.tcl("read_constraints")
    stage.tcl("source $platform_dir/setRC.tcl")
    stage.tcl("estimate_parasitics -placement")
    problems = []
    for side in ("W", "E"):
        worst, worst_pin = 0.0, None
        for net_name, net_side in crossing.items():
            if net_side != side:
                continue
            for iterm in block.findNet(net_name).getITerms():
                pin = f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
                slew = float(stage.tcl(f"get_property [get_pins {{{pin}}}] slew_max"))
                if slew > worst:
                    worst, worst_pin = slew, pin
        nets = sum(1 for net_side in crossing.values() if net_side == side)
        print(f"  {side} channel: {nets} repeated nets, worst slew {worst:.1f} ps at {worst_pin}")
        if worst > target["max_slew"]:
            problems.append(f"{side} channel: {worst:.1f} ps at {worst_pin}")
    verdict(f"repeated channel nets within {target['max_slew']:.0f} ps of slew at SS", problems)

print(f"checked: {checks - len(failures)} passed, {len(failures)} failed")
sys.exit(1 if failures else 0)
