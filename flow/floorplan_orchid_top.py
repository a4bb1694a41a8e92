from pins import ordered_ports, place_on_edge
from stage import Stage, plain_name

stage = Stage("2_1_floorplan")
block = stage.block
macros = {plain_name(inst): inst for inst in block.getInsts() if inst.getMaster().isBlock()}
placed = set()

shard_width = stage.number("shard_width")
shard_height = stage.number("shard_height")
margin = stage.number("side_margin")
gap = stage.number("column_gap")
column = stage.number("column_width")
south = stage.number("south_band")
channel = stage.number("channel_width")


def place(name, orientation, x, y):
    stage.tcl(f"place_macro -macro_name {{{macros[name].getName()}}} -orientation {orientation}"
              f" -location {{{x:.3f} {y:.3f}}}")
    box = macros[name].getBBox()
    print(f"{name} {orientation} at {box.xMin() / stage.dbu:.3f} {box.yMin() / stage.dbu:.3f}")
    placed.add(name)


# SHARDS
# place_macro rounds each copy so that its pins lie on the top's tracks.
west = margin
east = margin + shard_width + 2 * gap + column
corners = {"NW": (west, south + shard_height + channel), "SW": (west, south),
           "NE": (east, south + shard_height + channel), "SE": (east, south)}
for name, corner, orientation in zip(*[iter(stage.items("$shard_corners"))] * 3):
    place(name, orientation, *corners[corner])

# TOUCH SRAMS
column_middle = margin + shard_width + gap + column / 2
channel_middle = stage.number("channel_middle")
touch = [next(name for name in macros if name.startswith(part)) for part in stage.items("$touch_macros")]
width = macros[touch[0]].getMaster().getWidth() / stage.dbu
height = macros[touch[0]].getMaster().getHeight() / stage.dbu
orientation = stage.setting("touch_orientation")
place(touch[0], orientation, column_middle - width / 2, channel_middle)
place(touch[1], orientation, column_middle - width / 2,
      channel_middle - height - stage.number("macro_gap"))

unplaced = [name for name in macros if name not in placed]
if unplaced:
    raise SystemExit(f"macros not placed: {' '.join(unplaced)}")

# PORTS
named = []
for side in ("W", "E", "S"):
    order = stage.items(f"$pin_order({side})")
    ports = ordered_ports(block, order, complete=False)
    span = [float(value) for value in stage.items(f"$pin_span({side})")]
    place_on_edge(stage, ports, side, stage.items(f"$pin_layers({side})"), span)
    named.extend(order)
ordered_ports(block, named)

stage.save("2_2_floorplan")
