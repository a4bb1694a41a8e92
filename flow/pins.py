import re

import odb

# Pin shapes are the layer's minimum width and three track pitches deep.
PIN_DEPTH_PITCHES = 3


def ordered_ports(block, order, complete=True):
    """Block terminals in the order of the port names given, bus bits by index.
    With complete set, every port of the block must be named."""
    by_port = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        match = re.fullmatch(r"(.+?)(?:\[(\d+)\])?", bterm.getName())
        by_port.setdefault(match.group(1), []).append((int(match.group(2) or 0), bterm))
    missing = [port for port in by_port if port not in order]
    if complete and missing:
        raise SystemExit(f"ports without a place in the pin order: {' '.join(missing)}")
    ports = []
    for port in order:
        if port not in by_port:
            raise SystemExit(f"pin order names {port}, which the netlist does not have")
        ports.extend(bterm for _, bterm in sorted(by_port[port], key=lambda item: item[0]))
    return ports


def place_on_edge(stage, bterms, side, layer_names, span):
    """Spread the terminals evenly over span (um) along one die edge, on track,
    cycling through the layers."""
    block = stage.block
    tech = stage.tech.getDB().getTech()
    die = block.getDieArea()
    vertical_edge = side in ("E", "W")
    layers = [tech.findLayer(name) for name in layer_names]
    tracks = {}
    for layer in layers:
        grid = block.findTrackGrid(layer)
        tracks[layer.getName()] = sorted(grid.getGridY() if vertical_edge else grid.getGridX())

    start, end = stage.dbu_of(span[0]), stage.dbu_of(span[1])
    step = (end - start) / len(bterms)
    used = {layer.getName(): set() for layer in layers}
    for index, bterm in enumerate(bterms):
        layer = layers[index % len(layers)]
        name = layer.getName()
        target = start + (index + 0.5) * step
        free = [t for t in tracks[name] if start <= t <= end and t not in used[name]
                and all(abs(t - u) > layer.getPitch() for u in used[name])]
        if not free:
            raise SystemExit(f"no free {name} track for {bterm.getName()} on the {side} edge")
        position = min(free, key=lambda t: abs(t - target))
        used[name].add(position)

        half_width = layer.getWidth() // 2
        depth = PIN_DEPTH_PITCHES * layer.getPitch()
        if side == "E":
            box = (die.xMax() - depth, position - half_width, die.xMax(), position + half_width)
        elif side == "W":
            box = (die.xMin(), position - half_width, die.xMin() + depth, position + half_width)
        elif side == "N":
            box = (position - half_width, die.yMax() - depth, position + half_width, die.yMax())
        else:
            box = (position - half_width, die.yMin(), position + half_width, die.yMin() + depth)

        for old_pin in list(bterm.getBPins()):
            odb.dbBPin.destroy(old_pin)
        pin = odb.dbBPin.create(bterm)
        odb.dbBox.create(pin, layer, *box)
        pin.setPlacementStatus("LOCKED")
