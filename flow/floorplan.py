import json
import math
import os
import re
import sys

from openroad import Design, Tech

FLIPPED = {"R0": "MX", "MY": "R180"}


def setting(name):
    value = os.environ.get(name, "").strip()
    if value == "":
        sys.exit(f"floorplan.py: {name} is not set")
    return value


def ceil_to(value, step, offset=0):
    return offset + math.ceil((value - offset) / step) * step


def floor_to(value, step, offset=0):
    return offset + math.floor((value - offset) / step) * step


def bank(instance):
    match = re.search(r"g_bank\W*(\d+)", instance.getName())
    if not match:
        sys.exit(f"floorplan.py: no bank index in {instance.getName()}")
    return int(match.group(1))


def store(instance):
    for name in ("u_re_buffer", "u_est_mem", "u_wgt_mem"):
        if instance.getName().startswith(name):
            return name
    sys.exit(f"floorplan.py: {instance.getName()} belongs to no store")


# Offset of the pin centres from the macro's lower edge, once oriented. The macros carry every
# signal pin on one edge at one pitch, so one pin fixes the rest.
def pin_offset(master, orientation, layer):
    centres = []
    for terminal in master.getMTerms():
        if terminal.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in terminal.getMPins():
            for box in pin.getGeometry():
                if box.getTechLayer() and box.getTechLayer().getName() == layer:
                    centres.append((box.yMin() + box.yMax()) // 2)
    if not centres:
        sys.exit(f"floorplan.py: {master.getName()} has no pin on {layer}")
    centre = min(centres)
    return master.getHeight() - centre if orientation in ("MX", "R180") else centre


# Lowest y at or above the given one that puts the oriented macro's pins on the track grid.
def on_tracks(y, master, orientation, tracks):
    origin, pitch = tracks
    target = origin - pin_offset(master, orientation, "M4")
    return ceil_to(y, pitch, target % pitch)


def main():
    synth_odb, plan_path = sys.argv[1:3]
    utilization = float(setting("FLOORPLAN_UTILIZATION"))
    channel_min = float(setting("MACRO_CHANNEL"))
    central_min = float(setting("CENTRAL_CHANNEL"))
    lane_share = float(setting("LANE_SHARE"))
    stack_gap = float(setting("MACRO_STACK_GAP"))
    aspect = float(setting("FLOORPLAN_ASPECT"))
    frozen_width = os.environ.get("CORE_WIDTH", "").strip()
    frozen_height = os.environ.get("CORE_HEIGHT", "").strip()

    tech = Tech()
    design = Design(tech)
    design.readDb(synth_odb)
    block = design.getBlock()
    database = design.getDb()
    dbu = block.getDbUnitsPerMicron()

    # MACROS
    macros = {"u_re_buffer": [], "u_est_mem": [], "u_wgt_mem": []}
    for instance in block.getInsts():
        if instance.getMaster().getType() == "BLOCK":
            macros[store(instance)].append(instance)
    for name, count in (("u_re_buffer", 14), ("u_est_mem", 4), ("u_wgt_mem", 4)):
        if len(macros[name]) != count:
            sys.exit(f"floorplan.py: {name} has {len(macros[name])} macros, expected {count}")
        macros[name].sort(key=bank)
    data = macros["u_re_buffer"][0].getMaster()
    coef = macros["u_est_mem"][0].getMaster()

    # SCAN NETLIST AREA
    cell_area = 0
    macro_area = 0
    for instance in block.getInsts():
        master = instance.getMaster()
        if master.getType() == "BLOCK":
            macro_area += master.getWidth() * master.getHeight()
            continue
        twin = re.sub(r"^DFFHQNx(\d)", r"SDFHx\1", master.getName())
        if twin != master.getName():
            master = database.findMaster(twin)
            if master is None:
                sys.exit(f"floorplan.py: no scan twin {twin}")
        cell_area += master.getWidth() * master.getHeight()

    # GRIDS
    sites = [site for library in database.getLibs() for site in library.getSites()
             if site.getName() == setting("PLACE_SITE")]
    if not sites:
        sys.exit(f"floorplan.py: no site {setting('PLACE_SITE')}")
    site = sites[0]
    site_width = site.getWidth()
    row_height = site.getHeight()
    design.evalTclString(
        f"initialize_floorplan -die_area {{0 0 1000 1000}} -core_area {{10 10 990 990}} -site {site.getName()}")
    design.evalTclString(f"source {setting('MAKE_TRACKS')}")
    origin, _, pitch = block.findTrackGrid(database.getTech().findLayer("M4")).getGridPatternY(0)
    tracks = (origin, pitch)
    vertical = block.findTrackGrid(database.getTech().findLayer("M5")).getGridPatternX(0)

    # CORE HEIGHT AND WIDTH
    # The height is the larger of the macro stack and the height of a core of the given aspect ratio,
    # on the row grid. The core's lower edge sits where the flipped south row is on tracks, and the
    # height grows by rows until the unflipped north row is on tracks too.
    margin = row_height
    while on_tracks(margin, data, "MX", tracks) != margin or margin % site_width:
        margin += row_height
    area = (cell_area + macro_area) / utilization
    channel = ceil_to(channel_min * dbu, site_width)
    block_width = 9 * ceil_to(data.getWidth(), site_width) + 4 * channel
    if frozen_width and frozen_height:
        width = round(float(frozen_width) * dbu)
        height = round(float(frozen_height) * dbu)
    else:
        stack = 2 * data.getHeight() + central_min * dbu
        height = ceil_to(max(stack, math.sqrt(area / aspect)), row_height)
        while on_tracks(margin + height - data.getHeight(), data, "R0", tracks) != margin + height - data.getHeight():
            height += row_height
        width = ceil_to(area / height, site_width)
    if height % row_height or width % site_width:
        sys.exit("floorplan.py: the core is off the row grid")
    free = width - block_width
    west = floor_to(free * (1 - lane_share), site_width)
    east = free - west
    if min(west, east) < channel_min * dbu:
        sys.exit(f"floorplan.py: {width / dbu:.2f} um leaves {west / dbu:.2f} um west and "
                 f"{east / dbu:.2f} um east of the macros, less than {channel_min} um")

    core = (margin, margin, margin + width, margin + height)
    die = (0, 0, core[2] + margin, core[3] + margin)

    # MACRO POSITIONS
    # Estimates stand west of the data rows with pins facing west, weights east with pins facing east,
    # and the data macros pair up on shared pin channels. Every south macro is flipped so that its
    # read pins face the central channel.
    placed = {}

    def place(instance, x, y, orientation):
        master = instance.getMaster()
        if on_tracks(y, master, orientation, tracks) != y:
            sys.exit(f"floorplan.py: {instance.getName()} pins miss the M4 tracks at y {y / dbu}")
        placed[instance.getName()] = {"x": x / dbu, "y": y / dbu, "orientation": orientation,
                                      "width": master.getWidth() / dbu, "height": master.getHeight() / dbu}
        return ceil_to(x + master.getWidth(), site_width, core[0])

    # Stacked macros keep a gap between them, because the pins next to the shared edge had no clean
    # access where they abutted.
    gap = round(stack_gap * dbu)
    _, pitch = tracks

    def place_column(instances, x, orientation):
        height = coef.getHeight()
        place(instances[0], x, core[3] - height, orientation)
        lower = on_tracks(core[3] - 2 * height - gap - pitch + 1, coef, orientation, tracks)
        place(instances[1], x, lower, orientation)
        upper = on_tracks(core[1] + height + gap, coef, FLIPPED[orientation], tracks)
        place(instances[2], x, upper, FLIPPED[orientation])
        return place(instances[3], x, core[1], FLIPPED[orientation])

    start = place_column(macros["u_est_mem"], core[0] + west, "R0")
    for row, y, flip in ((macros["u_re_buffer"][:7], core[3] - data.getHeight(), False),
                         (macros["u_re_buffer"][7:], core[1], True)):
        x = start
        for index, instance in enumerate(row):
            orientation = "MY" if index % 2 == 0 else "R0"
            x = place(instance, x, y, FLIPPED[orientation] if flip else orientation)
            if index % 2 == 0:
                x += channel
    place_column(macros["u_wgt_mem"], x, "MY")

    # PINS
    ports = [bterm.getName() for bterm in block.getBTerms()]

    def group(prefix):
        found = [name for name in ports if name.startswith(prefix)]
        return sorted(found, key=lambda name: (re.sub(r"\[\d+\]$", "", name),
                                               int(re.search(r"\[(\d+)\]$", name).group(1))
                                               if name.endswith("]") else -1))

    pins = {}

    def spread(names, edge, start, end):
        if not names:
            return
        step = (end - start) / len(names)
        for index, name in enumerate(names):
            position = start + step * (index + 0.5)
            if edge in ("west", "east"):
                origin, pitch = tracks
                y = round(floor_to(position, pitch, origin))
                x = die[0] if edge == "west" else die[2]
                pins[name] = {"layer": "M4", "x": x / dbu, "y": y / dbu, "edge": edge}
            else:
                origin, _, pitch = vertical
                x = round(floor_to(position, pitch, origin))
                y = die[3] if edge == "north" else die[1]
                pins[name] = {"layer": "M5", "x": x / dbu, "y": y / dbu, "edge": edge}

    spread(group("re_"), "west", core[1], core[3])
    spread(group("llr_"), "east", core[1], core[3])
    host = group("reg_")
    spread(host[: len(host) // 2] + ["host_clk", "host_rst_n"] + host[len(host) // 2:], "north",
           core[0], core[0] + west + block_width // 2)
    middle = (core[0] + core[2]) // 2
    scan_inputs = group("scan_in")
    scan_outputs = group("scan_out")
    # Chain 31 holds the host registers in the north-west, so its pins take the west end.
    pairs = list(zip(scan_inputs, scan_outputs))
    chains = [name for pair in pairs[-1:] + pairs[:-1] for name in pair]
    spread(["scan_en", "test_mode"] + chains[: len(chains) // 2], "south", core[0], middle - 2 * dbu)
    spread(["clk"], "south", middle - dbu, middle + dbu)
    spread(["rst_n"] + chains[len(chains) // 2:], "south", middle + 2 * dbu, core[2])
    missing = sorted(set(ports) - set(pins))
    if missing:
        sys.exit(f"floorplan.py: no edge for {' '.join(missing)}")

    plan = {
        "die": [value / dbu for value in die],
        "core": [value / dbu for value in core],
        "cell_area": cell_area / dbu / dbu,
        "macro_area": macro_area / dbu / dbu,
        "utilization": (cell_area + macro_area) / (width * height),
        "channel": channel / dbu,
        "central_channel": (height - 2 * data.getHeight()) / dbu,
        "stack_gap": stack_gap,
        "macros": placed,
        "pins": pins,
    }
    with open(plan_path, "w") as handle:
        json.dump(plan, handle, indent=1)
    print(f"floorplan.py: core {width / dbu:.3f} x {height / dbu:.3f} um, "
          f"{100 * plan['utilization']:.1f}% of it cells and macros")


if __name__ == "__main__":
    main()
