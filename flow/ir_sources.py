import sys

from openroad import Design, Tech

# The chip grid above reaches the block through vias on a 25 um grid, so each supply is fed where its
# M9 straps cross that grid rather than along whole straps.
PITCH = 25.0
LAYER = "M9"


def crossings(block, net_name):
    dbu = block.getDbUnitsPerMicron()
    net = block.findNet(net_name)
    if net is None:
        sys.exit(f"ir_sources.py: no net {net_name}")
    points = set()
    for wire in net.getSWires():
        for box in wire.getWires():
            if box.isVia() or box.getTechLayer().getName() != LAYER:
                continue
            x_low, y_low, x_high, y_high = (value / dbu for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            vertical = y_high - y_low > x_high - x_low
            low, high = (y_low, y_high) if vertical else (x_low, x_high)
            centre = (x_low + x_high) / 2 if vertical else (y_low + y_high) / 2
            line = PITCH * int(low // PITCH + 1)
            while line < high:
                points.add((round(centre, 3), line) if vertical else (line, round(centre, 3)))
                line += PITCH
    if not points:
        sys.exit(f"ir_sources.py: {net_name} has no {LAYER} strap across the {PITCH} um grid")
    return sorted(points)


def main():
    tech = Tech()
    design = Design(tech)
    design.readDb(sys.argv[1])
    block = design.getBlock()
    lines = []
    for net_name in ("VDD", "VSS"):
        entries = ", ".join(f'["{LAYER}", {x:g}, {y:g}]' for x, y in crossings(block, net_name))
        lines.append(f"sources.{net_name} = [{entries}]")
    text = "\n".join(lines) + "\n"
    if len(sys.argv) > 2:
        with open(sys.argv[2], "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
