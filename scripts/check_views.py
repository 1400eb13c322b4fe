import argparse
import filecmp
import json
import os
import re
import sys

DESIGN = "langkawi_pdcch"
CORNERS = ("ss", "tt", "ff")
SUPPLY_LAYER = "M9"
INSERTION_TOLERANCE = 6.0  # ps
EDGE_TOLERANCE = 0.001  # um


class ViewError(Exception):
    pass


# LEF
LEF_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "DATABASE", "FOREIGN", "CLASS", "ORIGIN",
                  "SYMMETRY", "SITE", "DIRECTION", "USE", "SHAPE"}


def parse_lef(path):
    size = None
    pins = {}
    pin = None
    layer = None
    in_macro = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            keyword = words[0]

            def bad():
                raise ViewError(f"{os.path.basename(path)} line {number} does not parse: {line.strip()}")

            if keyword in ("UNITS", "PORT", "OBS") and len(words) == 1:
                layer = None
            elif keyword == "MACRO" and len(words) == 2:
                in_macro = words[1] == DESIGN
            elif keyword in LEF_STATEMENTS and words[-1] == ";":
                if keyword == "USE" and pin is not None:
                    pin["use"] = words[1]
            elif keyword == "SIZE" and len(words) == 5 and words[2] == "BY" and words[4] == ";":
                if in_macro:
                    try:
                        size = (float(words[1]), float(words[3]))
                    except ValueError:
                        bad()
            elif keyword == "PIN" and len(words) == 2:
                pin = pins.setdefault(words[1], {"use": None, "rects": []})
                layer = None
            elif keyword == "LAYER" and len(words) == 3 and words[2] == ";":
                layer = words[1]
            elif keyword == "RECT" and len(words) == 6 and words[5] == ";":
                if layer is None:
                    bad()
                try:
                    box = tuple(float(word) for word in words[1:5])
                except ValueError:
                    bad()
                if pin is not None:
                    pin["rects"].append((layer, box))
            elif keyword == "END" and len(words) <= 2:
                if pin is not None and len(words) == 2 and words[1] in pins:
                    pin = None
                layer = None
            else:
                bad()
    if size is None:
        raise ViewError(f"{os.path.basename(path)} has no SIZE for {DESIGN}")
    return size, pins


def edges_of(box, width, height):
    x1, y1, x2, y2 = box
    found = set()
    if x1 <= EDGE_TOLERANCE:
        found.add("west")
    if x2 >= width - EDGE_TOLERANCE:
        found.add("east")
    if y1 <= EDGE_TOLERANCE:
        found.add("south")
    if y2 >= height - EDGE_TOLERANCE:
        found.add("north")
    return found


# LIBERTY
LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+', re.S)


def tokenize_liberty(path):
    with open(path) as handle:
        text = handle.read()
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise ViewError(f"{os.path.basename(path)} line {line} does not parse: "
                            f"{text[position:].splitlines()[0].strip()}")
        token = match.group(0)
        if not token[0].isspace() and not token.startswith("/*") and token != "\\\n":
            tokens.append((token, line))
        line += token.count("\n")
        position = match.end()
    return tokens


def parse_liberty(path):
    tokens = tokenize_liberty(path)

    def bad(at):
        token, line = tokens[min(at, len(tokens) - 1)]
        raise ViewError(f"{os.path.basename(path)} line {line} does not parse at '{token}'")

    def word(at):
        if at >= len(tokens) or tokens[at][0] in "(){}:;,":
            bad(at)
        return tokens[at][0].strip('"'), at + 1

    def statements(at, closing):
        group = {"attributes": {}, "groups": []}
        while True:
            if at >= len(tokens):
                if closing:
                    bad(at)
                return group, at
            if tokens[at][0] == "}":
                if not closing:
                    bad(at)
                return group, at + 1
            name, at = word(at)
            if at < len(tokens) and tokens[at][0] == ":":
                value, at = word(at + 1)
                group["attributes"][name] = value
                if at < len(tokens) and tokens[at][0] == ";":
                    at += 1
            elif at < len(tokens) and tokens[at][0] == "(":
                arguments = []
                at += 1
                while tokens[at][0] != ")":
                    value, at = word(at)
                    arguments.append(value)
                    if tokens[at][0] == ",":
                        at += 1
                    elif tokens[at][0] != ")":
                        bad(at)
                at += 1
                if at < len(tokens) and tokens[at][0] == "{":
                    child, at = statements(at + 1, True)
                    child.update(kind=name, arguments=arguments)
                    group["groups"].append(child)
                else:
                    group["attributes"][name] = arguments
                    if at < len(tokens) and tokens[at][0] == ";":
                        at += 1
            else:
                bad(at)

    try:
        top, _ = statements(0, False)
    except IndexError:
        raise ViewError(f"{os.path.basename(path)} ends inside a statement")
    libraries = [group for group in top["groups"] if group["kind"] == "library"]
    if len(libraries) != 1:
        raise ViewError(f"{os.path.basename(path)} holds {len(libraries)} libraries")
    cells = [group for group in libraries[0]["groups"]
             if group["kind"] == "cell" and group["arguments"] == [DESIGN]]
    if len(cells) != 1:
        raise ViewError(f"{os.path.basename(path)} has no cell {DESIGN}")
    return cells[0]


def liberty_pins(cell):
    pins = {}
    for group in cell["groups"]:
        if group["kind"] == "pin":
            pins[group["arguments"][0]] = group
        elif group["kind"] == "bus":
            for member in group["groups"]:
                if member["kind"] == "pin":
                    pins[member["arguments"][0]] = member
    return pins


def clock_tree_path(pin, kind, name):
    for timing in pin["groups"]:
        if timing["kind"] == "timing" and timing["attributes"].get("timing_type") == kind:
            for table in timing["groups"]:
                if table["kind"] == "cell_rise":
                    values = table["attributes"].get("values")
                    try:
                        return float(values[0])
                    except (TypeError, ValueError, IndexError):
                        raise ViewError(f"{name}: the {kind} rise value of clk does not parse")
    raise ViewError(f"{name}: clk has no {kind} rise arc")


# SPARE CELLS
# The hand-off list must name every spare cell of the final DEF, each with its cell, place and
# orientation, fixed in place; each spare's inputs lie on its own group's tie-low net and its output
# on none. Pin directions come from the kit's cell LEFs.
SPARE_LIST = f"{DESIGN}_spare_cells.csv"
SPARE_COLUMNS = ["instance", "cell", "x_um", "y_um", "orientation", "group"]


def cell_directions(lef_folder):
    directions = {}
    names = sorted(name for name in os.listdir(lef_folder) if re.match(r"asap7sc7p5t_28_\w+_1x_\w+\.lef$", name))
    if not names:
        raise ViewError(f"no cell LEF of the kit in {lef_folder}")
    for name in names:
        macro = pin = None
        with open(os.path.join(lef_folder, name)) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif len(words) >= 2 and words[0] == "PIN" and macro:
                    pin = words[1]
                elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif len(words) == 2 and words[0] == "END" and words[1] == pin:
                    pin = None
    return directions


def def_spares(path, prefix):
    """Components and net pins of the spare cells in a DEF."""
    components = {}
    pins = {}
    section = None
    units = None
    statement = ""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] in ("COMPONENTS", "NETS") and len(words) == 3:
                section = words[0]
                statement = ""
            elif words[0] == "END" and len(words) == 2 and words[1] == section:
                section = None
            elif section == "COMPONENTS":
                statement += " " + line.strip()
                if not statement.rstrip().endswith(";"):
                    continue
                parts = statement.split()
                statement = ""
                if len(parts) < 3 or parts[0] != "-":
                    raise ViewError(f"{os.path.basename(path)} line {number} does not parse: {line.strip()}")
                if not parts[1].startswith(prefix):
                    continue
                match = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(parts))
                if match is None or units is None:
                    raise ViewError(f"spare {parts[1]} has no place in {os.path.basename(path)} (line {number})")
                components[parts[1]] = (parts[2], match.group(1), int(match.group(2)) / units,
                                        int(match.group(3)) / units, match.group(4))
            elif section == "NETS":
                # A net's pins follow its name, on its first line and the next; wire points are numbers.
                if words[0] == "-":
                    net = words[1]
                for instance, pin in re.findall(r"\( (\S+) (\S+) \)", line):
                    if instance.startswith(prefix):
                        pins[(instance, pin)] = net
    return components, pins


def check_spares(handoff, results, prefix, lef_folder):
    failures = []
    path = os.path.join(handoff, SPARE_LIST)
    if not os.path.isfile(path):
        return [f"{SPARE_LIST} is missing"], 0
    listed = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split(",") != SPARE_COLUMNS:
        return [f"{SPARE_LIST} does not begin with the header {','.join(SPARE_COLUMNS)}"], 0
    for number, line in enumerate(lines[1:], 2):
        fields = line.split(",")
        try:
            if len(fields) != len(SPARE_COLUMNS):
                raise ValueError
            listed[fields[0]] = (fields[1], float(fields[2]), float(fields[3]), fields[4], fields[5])
        except ValueError:
            failures.append(f"{SPARE_LIST} line {number} does not parse: {line}")
    definition = os.path.join(results, "6_final.def")
    if not os.path.isfile(definition):
        return failures + [f"{definition} does not exist"], 0
    components, pins = def_spares(definition, prefix)
    directions = cell_directions(lef_folder)
    if not components:
        failures.append(f"the final DEF has no cell whose name begins with {prefix}")
    for name in sorted(set(components) - set(listed)):
        failures.append(f"spare {name} of the final DEF is not in {SPARE_LIST}")
    for name in sorted(set(listed) - set(components)):
        failures.append(f"spare {name} of {SPARE_LIST} is not in the final DEF")
    for name in sorted(set(listed) & set(components)):
        cell, x, y, orient, group = listed[name]
        master, status, def_x, def_y, def_orient = components[name]
        if cell != master:
            failures.append(f"spare {name} is {cell} in {SPARE_LIST}, {master} in the final DEF")
        if abs(x - def_x) > EDGE_TOLERANCE or abs(y - def_y) > EDGE_TOLERANCE or orient != def_orient:
            failures.append(f"spare {name} lies at ({x:.3f}, {y:.3f}) {orient} in {SPARE_LIST}, "
                            f"at ({def_x:.3f}, {def_y:.3f}) {def_orient} in the final DEF")
        if status != "FIXED":
            failures.append(f"spare {name} is {status} in the final DEF, not FIXED")
        if master not in directions:
            failures.append(f"spare {name}'s cell {master} is in no cell LEF of the kit")
            continue
        tie_net = f"{prefix}{group}_tielo"
        for pin, direction in sorted(directions[master].items()):
            net = pins.get((name, pin))
            tie_output = master.startswith("TIELO") and direction == "OUTPUT"
            wanted = tie_net if (direction == "INPUT" or tie_output) else None
            if direction not in ("INPUT", "OUTPUT"):
                continue
            if net != wanted:
                failures.append(f"spare {name} pin {pin} ({direction.lower()}) is on {net or 'no net'}, "
                                f"expected {wanted or 'no net'}")
    return failures, len(components)


# CLOCK CHECK
def clock_figures(path):
    insertion = None
    root = None
    with open(path) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        match = re.match(r"^clk\s+\d+ flops\s+\d+ SRAM pins\s+insertion max\s+([\d.]+)\s+min\s+([\d.]+)", line)
        if match:
            insertion = float(match.group(1))
            continue
        match = re.match(r"^\s+([\d.]+) ps to the first buffer", line)
        if match and insertion is not None and root is None:
            root = float(match.group(1))
    if insertion is None or root is None:
        raise ViewError(f"{os.path.basename(path)} has no clk insertion and first-buffer figure")
    return insertion, root


def late_derate(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^set_timing_derate -late ([\d.]+)\s*$", line)
            if match:
                return float(match.group(1))
    raise ViewError(f"{os.path.basename(path)} sets no late derate")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("handoff", help="folder of hand-off views")
    parser.add_argument("results", help="folder of the final database, GDS, netlist and SPEF")
    parser.add_argument("floorplan", help="floorplan.json of the flow")
    parser.add_argument("clock_log", help="output of scripts/check_clock.tcl on the final database")
    parser.add_argument("constraints", help="folder of the mode constraints")
    parser.add_argument("scan_chains", help="chain file that the flow wrote with the netlist")
    parser.add_argument("--spares", metavar="PREFIX", help="name prefix of the spare cells, whose list is checked")
    parser.add_argument("--cell-lefs", help="folder of the kit's cell LEFs, for the spares' pin directions")
    args = parser.parse_args()

    print(f"check_views.py: {args.handoff} against {args.results}, {args.floorplan} and {args.clock_log}")
    failures = []
    for path in (args.results, args.floorplan, args.clock_log, args.constraints):
        if not os.path.exists(path):
            print(f"FAIL views: {path} does not exist")
            sys.exit(1)

    # COPIES
    copies = {
        f"{DESIGN}.gds": os.path.join(args.results, "6_final.gds"),
        f"{DESIGN}.v": os.path.join(args.results, "6_final.v"),
        f"{DESIGN}.spef": os.path.join(args.results, "6_final.spef"),
        f"{DESIGN}_func.sdc": os.path.join(args.constraints, "func.sdc"),
        f"{DESIGN}_shift.sdc": os.path.join(args.constraints, "shift.sdc"),
        f"{DESIGN}_scan_chains.json": args.scan_chains,
    }
    for view, reference in copies.items():
        path = os.path.join(args.handoff, view)
        if not os.path.isfile(path):
            failures.append(f"{view} is missing")
        elif not os.path.isfile(reference):
            failures.append(f"{reference} does not exist")
        elif not filecmp.cmp(path, reference, shallow=False):
            failures.append(f"{view} differs from {reference}")
    gds = os.path.join(args.handoff, f"{DESIGN}.gds")
    if os.path.isfile(gds):
        with open(gds, "rb") as handle:
            if handle.read(4) != b"\x00\x06\x00\x02":
                failures.append(f"{DESIGN}.gds does not begin with a GDSII header")

    # LEF AGAINST THE FLOORPLAN
    with open(args.floorplan) as handle:
        plan = json.load(handle)
    die = plan["die"]
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    planned = plan["pins"]
    lef_pins = None
    lef = os.path.join(args.handoff, f"{DESIGN}.lef")
    if not os.path.isfile(lef):
        failures.append(f"{DESIGN}.lef is missing")
    else:
        try:
            (width, height), lef_pins = parse_lef(lef)
        except ViewError as error:
            failures.append(str(error))
    if lef_pins is not None:
        if abs(width - die_width) > EDGE_TOLERANCE or abs(height - die_height) > EDGE_TOLERANCE:
            failures.append(f"LEF SIZE {width} x {height} um, the floorplan's die {die_width:.3f} x {die_height:.3f} um")
        sides = {}
        for name, entry in sorted(planned.items()):
            pin = lef_pins.get(name)
            if pin is None or not pin["rects"]:
                failures.append(f"pin {name} of the floorplan is not in the LEF")
                continue
            found = set()
            layers = set()
            for layer, box in pin["rects"]:
                found |= edges_of(box, width, height)
                layers.add(layer)
            if found != {entry["edge"]}:
                where = " and ".join(sorted(found)) + " edge" if found else "no edge"
                failures.append(f"pin {name} lies on the {where}, the floorplan puts it on the {entry['edge']}")
            if layers != {entry["layer"]}:
                failures.append(f"pin {name} is on {' and '.join(sorted(layers))}, the floorplan puts it on {entry['layer']}")
            sides[entry["edge"]] = sides.get(entry["edge"], 0) + 1
        for name, pin in sorted(lef_pins.items()):
            if name not in planned and pin["use"] not in ("POWER", "GROUND"):
                failures.append(f"LEF pin {name} is not in the floorplan")
        print(f"LEF {width} x {height} um, signal pins " +
              ", ".join(f"{count} {edge}" for edge, count in sorted(sides.items())))

        # Supply pins
        for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
            pin = lef_pins.get(net)
            if pin is None or pin["use"] != use:
                failures.append(f"LEF has no {net} pin with USE {use}")
                continue
            straps = sorted(box[0] for layer, box in pin["rects"] if layer == SUPPLY_LAYER)
            if not straps or len(straps) != len(pin["rects"]):
                failures.append(f"{net} pin shapes are not all on {SUPPLY_LAYER}")
                continue
            pitches = [right - left for left, right in zip(straps, straps[1:])]
            pitch = f", pitch {min(pitches):.2f} to {max(pitches):.2f} um" if pitches else ""
            print(f"LEF {net}: {len(straps)} straps on {SUPPLY_LAYER}{pitch}")

    # LIBERTY MODELS
    insertions = {}
    for corner in CORNERS:
        name = f"{DESIGN}_{corner}.lib"
        path = os.path.join(args.handoff, name)
        if not os.path.isfile(path):
            failures.append(f"{name} is missing")
            continue
        try:
            cell = parse_liberty(path)
            pins = liberty_pins(cell)
            if "clk" not in pins:
                raise ViewError(f"{name} has no clk pin")
            latest = clock_tree_path(pins["clk"], "max_clock_tree_path", name)
            earliest = clock_tree_path(pins["clk"], "min_clock_tree_path", name)
        except ViewError as error:
            failures.append(str(error))
            continue
        insertions[corner] = latest
        print(f"{name}: clk insertion {latest:.1f} ps latest, {earliest:.1f} ps earliest (max and min "
              "clock tree path, rise)")
        if lef_pins is not None:
            signals = {pin for pin, entry in lef_pins.items() if entry["use"] not in ("POWER", "GROUND")}
            modelled = set(pins) - {"VDD", "VSS"}
            for pin in sorted(signals ^ modelled):
                failures.append(f"pin {pin} is in {'the LEF' if pin in signals else name} only")

    # A model that took another corner's delays would break this order.
    ordered = [insertions[corner] for corner in CORNERS if corner in insertions]
    if len(ordered) == len(CORNERS) and not ordered[0] > ordered[1] > ordered[2]:
        failures.append("clk insertion does not fall from SS through TT to FF: " +
                        ", ".join(f"{corner} {insertions[corner]:.1f} ps" for corner in CORNERS))

    # The model gives the insertion from an ideal edge at the pin and without the derate, and the clock
    # check counts through the SDC's driving cell with the derate. Both are brought to the pin with the
    # derate. The remainder, about 4 ps at SS, is the first buffer's response to the driver's slower edge.
    if "ss" in insertions:
        try:
            checked, root = clock_figures(args.clock_log)
            derate = late_derate(os.path.join(args.handoff, f"{DESIGN}_func.sdc"))
        except (OSError, ViewError) as error:
            failures.append(str(error))
        else:
            model = insertions["ss"] * derate
            difference = model - (checked - root)
            line = (f"SS clk insertion {model:.1f} ps from the model with the {derate} late derate, "
                    f"{checked - root:.1f} ps from the clock check ({checked:.1f} ps less {root:.1f} ps "
                    f"to the first buffer), difference {difference:+.1f} ps")
            print(line)
            if abs(difference) > INSERTION_TOLERANCE:
                failures.append(f"{line}, more than {INSERTION_TOLERANCE:.0f} ps")

    # SPARE CELLS
    spare_note = ""
    if args.spares:
        if not args.cell_lefs or not os.path.isdir(args.cell_lefs):
            failures.append(f"the cell LEF folder {args.cell_lefs} does not exist")
        else:
            try:
                spare_failures, spare_count = check_spares(args.handoff, args.results, args.spares, args.cell_lefs)
            except (OSError, ViewError) as error:
                spare_failures, spare_count = [str(error)], 0
            failures += spare_failures
            print(f"{SPARE_LIST}: {spare_count} spare cells in the final DEF")
            spare_note = f"; {SPARE_LIST} names the {spare_count} spare cells, fixed, inputs tied, outputs open"

    for failure in failures:
        print(f"FAIL views: {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS views: {len(copies) + 1 + len(CORNERS) + (1 if args.spares else 0)} views; LEF outline and pin edges as planned; "
          f"SS model insertion within {INSERTION_TOLERANCE:.0f} ps of the clock check{spare_note}")


if __name__ == "__main__":
    main()
