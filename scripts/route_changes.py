import re
import sys
from collections import defaultdict

# Nets whose routed geometry differs between two DEFs of one block. Each net's paths are taken apart
# into wire pieces, merged where they overlap on one track and layer, and vias at their points, so that
# the same wires written in another order or cut in other places count as unchanged.
TOKEN = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)|(\bNEW\b)|(\+ ROUTED|\+ FIXED|\+ COVER|\+ NOSHIELD)"
                   r"|\bRECT\b\s*\(\s*([-\d\s]+)\)|(\bVIRTUAL\b\s*\([^)]*\))|([A-Za-z_][\w\[\]]*)")
VIA = re.compile(r"VIA(\d)(\d)")


def geometry(text):
    pieces = defaultdict(list)
    vias = []
    rects = []
    layer = None
    x = y = None
    expect_layer = False
    for match in TOKEN.finditer(text):
        px, py, new, routed, rect, virtual, word = match.groups()
        if new or routed:
            expect_layer = True
            x = y = None
        elif rect:
            rects.append((layer, x, y, tuple(int(number) for number in rect.split())))
        elif virtual:
            continue
        elif word:
            if expect_layer:
                layer = word
                expect_layer = False
            elif word != "MASK":
                vias.append((word, x, y))
                layers = VIA.match(word)
                if layers and layer:
                    lower, upper = "M" + layers.group(1), "M" + layers.group(2)
                    layer = upper if layer == lower else lower
        else:
            nx = x if px == "*" else int(px)
            ny = y if py == "*" else int(py)
            if x is not None and (nx, ny) != (x, y):
                if ny == y:
                    pieces[(layer, "h", ny)].append((min(x, nx), max(x, nx)))
                else:
                    pieces[(layer, "v", nx)].append((min(y, ny), max(y, ny)))
            x, y = nx, ny
    merged = set()
    for track, spans in pieces.items():
        spans.sort()
        current = None
        for low, high in spans:
            if current and low <= current[1]:
                current = (current[0], max(current[1], high))
            else:
                if current:
                    merged.add((track, current))
                current = (low, high)
        if current:
            merged.add((track, current))
    return frozenset(merged), frozenset(vias), frozenset(rects)


def read_nets(path):
    nets = {}
    name = None
    lines = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1]
                lines = [text]
            else:
                lines.append(text)
            if text.endswith(";") and name:
                whole = " ".join(lines)
                start = whole.find("+ ROUTED")
                nets[name] = geometry(whole[start:]) if start >= 0 else None
                name = None
    if not nets:
        sys.exit(f"route_changes.py: {path} has no NETS section")
    return nets


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: route_changes.py START_DEF FINAL_DEF")
    start = read_nets(sys.argv[1])
    final = read_nets(sys.argv[2])
    common = [name for name in start if name in final]
    # Wire pieces and vias apart, a net may differ only in its patches (RECT), the metal that the router
    # adds where a piece is short of the minimum area.
    changed = sorted(name for name in common if start[name] is None or final[name] is None
                     or start[name][:2] != final[name][:2])
    patched = [name for name in common if name not in changed and start[name] != final[name]]
    print(f"route_changes.py: {len(common)} nets in both, {len(changed)} with other wires or vias, "
          f"{len(patched)} with other patches only, {len(final) - len(common)} new, {len(start) - len(common)} removed")
    for name in changed:
        print(f"route_changes.py: changed {name}")


if __name__ == "__main__":
    main()
