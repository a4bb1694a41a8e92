"""How the flow's checks and stages tell the cells in a channel apart: netlist
logic, inserted cells, and the repeaters of nets that cross the channel."""
import re

from stage import plain_name


def is_buffer(inst):
    return re.match(r"(BUF|INV|HB)", inst.getMaster().getName()) is not None


def x_center(box):
    return (box.xMin() + box.xMax()) / 2


def y_center(box):
    return (box.yMin() + box.yMax()) / 2


# Cells count by the centre of their outline. Netlist cells keep the names that
# synthesis gave them, and every other cell was inserted by the flow.
def kind(inst):
    name = plain_name(inst)
    if re.fullmatch(r"_\d+_", name) or "." in name or "$" in name:
        return "logic"
    if name.startswith("hold"):
        return "hold buffer"
    if name.startswith(("clkbuf", "clkload", "clk_")):
        return "clock buffer"
    return "repair buffer" if is_buffer(inst) else "inserted logic"


def repeated_net(inst):
    """The source and sinks (points in dbu) of the net that a chain of buffers
    and inverters through inst repeats."""
    source, sinks, nets, seen = None, [], [], set()
    net = next((i.getNet() for i in inst.getITerms() if i.isInputSignal() and i.getNet()), None)
    while net is not None and net.getId() not in seen:
        seen.add(net.getId())
        drivers = [i for i in net.getITerms() if i.isOutputSignal()]
        if net.getBTerms() or not drivers or not is_buffer(drivers[0].getInst()) \
                or kind(drivers[0].getInst()) == "logic":
            break
        net = next((i.getNet() for i in drivers[0].getInst().getITerms()
                    if i.isInputSignal() and i.getNet()), None)
    if net is None:
        return None, [], []
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            source = (bterm.getBBox().xCenter(), bterm.getBBox().yCenter())
    pending, seen = [net], set()
    while pending:
        net = pending.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        nets.append(net)
        for iterm in net.getITerms():
            cell = iterm.getInst()
            point = (x_center(cell.getBBox()), y_center(cell.getBBox()))
            if iterm.isOutputSignal() and not (is_buffer(cell) and kind(cell) != "logic"):
                source = point
            elif iterm.isInputSignal():
                if is_buffer(cell) and kind(cell) != "logic":
                    pending.extend(i.getNet() for i in cell.getITerms() if i.isOutputSignal() and i.getNet())
                else:
                    sinks.append(point)
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                sinks.append((bterm.getBBox().xCenter(), bterm.getBBox().yCenter()))
    return source, sinks, nets


def channel_role(inst, x_low, x_high):
    """What a cell in a channel between x_low and x_high is, whose net it
    serves ("crossing net", "other net", or None for netlist logic), and the
    nets of the crossing net that it repeats."""
    what = kind(inst)
    if what == "logic":
        return what, None, []
    if not is_buffer(inst):
        return what, "other net", []
    source, sinks, nets = repeated_net(inst)
    spans = source is not None and any(
        min(source[0], sink[0]) < x_low and max(source[0], sink[0]) > x_high for sink in sinks)
    return what, "crossing net" if spans else "other net", nets if spans else []
