"""Tree stage of the top, after flow/cts.tcl: the channels between the shards
keep only repeaters of the nets that cross them.

The tree builder places its buffers and dummy loads where its own geometry
puts them, and the repairs after the tree add buffers, all after the placement
stage has cleared the channels (flow/channels_orchid_top.tcl). In the build of
the layout inputs of commit 9f0db3c a dummy load stood in the west channel
beside the level-3 tree buffer that it loaded, and the first tree buffer below
a clock gate copy of the alert merge stood in the east channel. Every cell in a
channel that is no repeater of a crossing net, by the rule that the floorplan
check reads (flow/channel_cells.py), is dealt with here:

- a dummy load (a buffer or inverter whose output drives nothing) goes, since
  moved out of the channel it would only lengthen the net that it loads;
- every other cell moves to the column's side of its channel, just beyond the
  channel's end, and the cells are legalized again. Legalization may put a cell
  back, so the cells move again, each round 2 um further, three rounds at most.

A cell left in a channel ends the stage."""
import odb

from channel_cells import channel_role, x_center, y_center
from stage import Stage, plain_name

stage = Stage("6_1_cts")
block = stage.block
die = block.getDieArea()
middle_x, middle_y = x_center(die), y_center(die)

# CHANNELS
# Between the two shards of each side, as the floorplan check takes them.
boxes = {}
for inst in block.getInsts():
    if inst.getMaster().getName() == "orchid_shard":
        box = inst.getBBox()
        boxes[("N" if y_center(box) > middle_y else "S") + ("W" if x_center(box) < middle_x else "E")] = box
if len(boxes) != 4:
    raise SystemExit(f"tree channels: shards found at {' '.join(sorted(boxes))}")
channels = {}
for side in ("W", "E"):
    north, south = boxes["N" + side], boxes["S" + side]
    channels[side] = (max(north.xMin(), south.xMin()), south.yMax(),
                      min(north.xMax(), south.xMax()), north.yMin())


def channel_of(inst):
    box = inst.getBBox()
    x, y = x_center(box), y_center(box)
    for side, (x_low, y_low, x_high, y_high) in channels.items():
        if x_low <= x <= x_high and y_low <= y <= y_high:
            return side
    return None


def is_dummy_load(inst):
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    return inst.getMaster().getName().startswith(("BUF", "INV", "CKINV")) and \
        all(iterm.getNet() is None for iterm in outputs)


def strays():
    found = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if inst.isFixed() or master.isBlock() or master.getType() in ("CORE_WELLTAP", "ENDCAP"):
            continue
        side = channel_of(inst)
        if side is None:
            continue
        x_low, _, x_high, _ = channels[side]
        what, owner, _ = channel_role(inst, x_low, x_high)
        if what in ("repair buffer", "hold buffer", "clock buffer") and owner == "crossing net":
            continue
        found.append((inst, side, what, owner))
    return found


# DUMMY LOADS
removed = 0
for inst, side, what, owner in strays():
    if is_dummy_load(inst):
        net = next(iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet())
        print(f"tree channels: dummy load {plain_name(inst)} on {plain_name(net)} in the {side} channel removed")
        odb.dbInst_destroy(inst)
        removed += 1

# MOVES
step = stage.dbu_of(2.0)
moved = 0
for round_number in (1, 2, 3):
    found = strays()
    print(f"tree channels: round {round_number}, {len(found)} cells in a channel that repeat no crossing net")
    if not found:
        break
    for inst, side, what, owner in found:
        box = inst.getBBox()
        width = box.xMax() - box.xMin()
        x_low, _, x_high, _ = channels[side]
        x = x_high + round_number * step if side == "W" else x_low - round_number * step - width
        print(f"  {plain_name(inst)} ({what}, {owner}) from {box.xMin() / stage.dbu:.3f} "
              f"to {x / stage.dbu:.3f} um")
        inst.setLocation(x, box.yMin())
        moved += 1
    stage.tcl("detailed_placement")

left = strays()
print(f"tree channels: {removed} dummy loads removed, {moved} moves, {len(left)} cells left")
if left:
    raise SystemExit("tree channels: cells left in a channel: "
                     + ", ".join(plain_name(inst) for inst, *_ in left))
stage.tcl("check_placement")
stage.save("6_1_cts")
