from pins import ordered_ports, place_on_edge
from stage import Stage, plain_name

stage = Stage("2_1_floorplan")
block = stage.block
core = block.getCoreArea()
site_width = block.getRows()[0].getSite().getWidth()
pin_grid = block.findTrackGrid(stage.tech.getDB().getTech().findLayer("M4"))
track_origin = pin_grid.getGridY()[0]
track_pitch = pin_grid.getGridY()[1] - track_origin


def pin_centre(master):
    """Height of the centre of the master's first signal pin above its origin."""
    for mterm in master.getMTerms():
        if mterm.getSigType() == "SIGNAL":
            box = mterm.getMPins()[0].getGeometry()[0]
            return (box.yMin() + box.yMax()) // 2
    raise SystemExit(f"{master.getName()} has no signal pin")


# MACRO COLUMNS
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
placed = set()
x = core.xMin()
for column in stage.items("$macro_columns"):
    orientation, logic_width, *patterns = stage.items(f"$macro_column({column})")
    x += stage.dbu_of(float(logic_width))
    x -= (x - core.xMin()) % site_width
    top = core.yMax()
    width = 0
    for pattern in patterns:
        found = [inst for inst in macros if pattern in plain_name(inst)]
        if len(found) != 1:
            raise SystemExit(f"column {column}: {pattern} matches {len(found)} macros")
        inst = found[0]
        master = inst.getMaster()
        # The macro is lowered until the centres of its pins lie on M4 tracks. A
        # quarter pitch off track, pin access broke the rect-only and spacing
        # rules at every SRAM in detailed routing.
        # place_macro would snap to rows as well and push the top past the edge.
        bottom = top - master.getHeight()
        bottom -= (bottom + pin_centre(master) - track_origin) % track_pitch
        stage.tcl(f"place_macro -macro_name {{{inst.getName()}}} -orientation {orientation}"
                  f" -location {{{x / stage.dbu} {bottom / stage.dbu}}} -exact")
        box = inst.getBBox()
        print(f"{column}: {inst.getName()} {orientation} at"
              f" {box.xMin() / stage.dbu:.3f} {box.yMin() / stage.dbu:.3f}")
        placed.add(inst.getName())
        top = box.yMin() - stage.dbu_of(stage.number("macro_gap"))
        width = max(width, master.getWidth())
    x += width

unplaced = [inst.getName() for inst in macros if inst.getName() not in placed]
if unplaced:
    raise SystemExit(f"macros in no column: {' '.join(unplaced)}")

# PORTS
# They lie on the column edge, in the half next to the channel.
ports = ordered_ports(block, stage.items("$pin_order"))
span = [float(value) for value in stage.items("$pin_span")]
place_on_edge(stage, ports, stage.setting("column_side"), stage.items("$pin_layers"), span)

stage.save("2_2_floorplan")
