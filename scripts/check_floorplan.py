import argparse
import json
import math
import re
import shlex
import sys

from openroad import Design, Tech

STORES = {"u_re_buffer": ("fakeram_256x128", 14), "u_est_mem": ("fakeram_256x64", 4), "u_wgt_mem": ("fakeram_256x64", 4)}
PIN_SIDES = [(r"re_", "west"), (r"llr_", "east"), (r"reg_|host_clk$|host_rst_n$", "north"),
             (r"clk$|rst_n$|scan_|test_mode$", "south")]
PINS_WEST = {"R0", "MX"}
CHAIN_LIMIT = 400
CORE_CHAINS = 31
CHANNEL = 14.0
UTILIZATION_TOLERANCE = 0.02
FLOW_CELLS = re.compile(r"^(input|output|place|wire|split|rebuffer|clone|hold|fanout|max_cap|max_length|gain|load_slew)\d")

failures = []


def fail(rule, message):
    failures.append(f"{rule}: {message}")


def read_settings(paths):
    values = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                line = line.strip()
                if line.startswith("export ") and "=" in line:
                    name, _, value = line[len("export "):].partition("=")
                    words = shlex.split(value) if value else [""]
                    values[name] = words[0] if words else ""
    return values


def setting(values, name):
    if values.get(name, "") == "":
        sys.exit(f"check_floorplan.py: the flow settings lack {name}")
    return values[name]


def clock_source(instance):
    net = instance.findITerm("CLK").getNet()
    while net is not None:
        for port in net.getBTerms():
            if port.getIoType() == "INPUT":
                return port.getName()
        driver = net.getFirstOutput()
        if driver is None:
            return None
        gate = driver.getInst()
        if gate.getMaster().getName().startswith("ICG"):
            inputs = [gate.findITerm("CLK")]
        else:
            inputs = [pin for pin in gate.getITerms() if pin.isInputSignal() and pin.getNet() is not None]
        if len(inputs) != 1:
            return None
        net = inputs[0].getNet()
    return None


# The net and every net that feeds it through buffers, nearest first.
def upstream(net):
    nets = []
    while net is not None and net not in nets:
        nets.append(net)
        driver = net.getFirstOutput()
        if driver is None or not driver.getInst().getMaster().getName().startswith(("BUF", "HB")):
            break
        net = driver.getInst().findITerm("A").getNet()
    return nets


# Free space from one macro edge to the next macro or core edge in that direction, over the span
# that the edge covers.
def clearance(box, side, boxes, core):
    x_low, y_low, x_high, y_high = box
    limit = {"west": x_low - core[0], "east": core[2] - x_high,
             "south": y_low - core[1], "north": core[3] - y_high}[side]
    for other in boxes:
        if other == box:
            continue
        o_x_low, o_y_low, o_x_high, o_y_high = other
        if side in ("west", "east") and o_y_low < y_high and o_y_high > y_low:
            gap = x_low - o_x_high if side == "west" else o_x_low - x_high
        elif side in ("south", "north") and o_x_low < x_high and o_x_high > x_low:
            gap = y_low - o_y_high if side == "south" else o_y_low - y_high
        else:
            continue
        if gap >= 0:
            limit = min(limit, gap)
    return limit


def check_settings(values, block, dbu):
    if setting(values, "MIN_ROUTING_LAYER") not in ("M1", "M2"):
        fail("routing layers", f"signals start on {values['MIN_ROUTING_LAYER']}, not M1 or M2")
    if setting(values, "MAX_ROUTING_LAYER") != "M7":
        fail("routing layers", f"signals route up to {values['MAX_ROUTING_LAYER']}, not M7")
    if abs(float(setting(values, "FLOORPLAN_UTILIZATION")) - 0.52) > 1e-9:
        fail("utilization", f"the flow sizes the core for {values['FLOORPLAN_UTILIZATION']}, not 0.52")
    for port in block.getBTerms():
        supply = port.getSigType() in ("POWER", "GROUND")
        for pin in port.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer().getName()
                if supply and layer != "M9":
                    fail("routing layers", f"supply pin {port.getName()} on {layer}, not M9")
                if not supply and layer in ("M8", "M9"):
                    fail("routing layers", f"signal pin {port.getName()} on {layer}")


def check_pins(block, dbu):
    die = block.getDieArea()
    for port in block.getBTerms():
        if port.getSigType() in ("POWER", "GROUND"):
            continue
        name = port.getName()
        expected = next((side for pattern, side in PIN_SIDES if re.match(pattern, name)), None)
        boxes = [box for pin in port.getBPins() for box in pin.getBoxes()]
        if not boxes:
            fail("pin sides", f"{name} is not placed")
            continue
        box = boxes[0]
        side = ("west" if box.xMin() == die.xMin() else "east" if box.xMax() == die.xMax()
                else "south" if box.yMin() == die.yMin() else "north" if box.yMax() == die.yMax() else None)
        if expected is None:
            fail("pin sides", f"{name} has no assigned edge")
        elif side != expected:
            fail("pin sides", f"{name} is on the {side} edge, not {expected}")
        if name == "clk":
            centre = (box.xMin() + box.xMax()) / 2
            middle = (die.xMin() + die.xMax()) / 2
            if abs(centre - middle) > 0.02 * die.dx():
                fail("pin sides", f"clk lies {abs(centre - middle) / dbu:.1f} um from the centre of the south edge")


def check_macros(values, block, database, dbu):
    core_box = block.getCoreArea()
    core = [value / dbu for value in (core_box.xMin(), core_box.yMin(), core_box.xMax(), core_box.yMax())]
    site = block.getRows()[0].getSite()
    grid = block.findTrackGrid(database.getTech().findLayer("M4"))
    track_origin, _, track_pitch = grid.getGridPatternY(0)
    halo_x = float(setting(values, "MACRO_ROWS_HALO_X"))
    halo_y = float(setting(values, "MACRO_ROWS_HALO_Y"))
    stack_gap = float(setting(values, "MACRO_STACK_GAP"))

    macros = [instance for instance in block.getInsts() if instance.getMaster().getType() == "BLOCK"]
    boxes = {}
    for instance in macros:
        box = instance.getBBox()
        boxes[instance.getName()] = tuple(value / dbu for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    by_store = {}
    for instance in macros:
        store = next((name for name in STORES if instance.getName().startswith(name)), None)
        if store is None or instance.getMaster().getName() != STORES[store][0]:
            fail("macro placement", f"{instance.getName()} ({instance.getMaster().getName()}) belongs to no store")
            continue
        by_store.setdefault(store, []).append(instance)
    for store, (master, count) in STORES.items():
        if len(by_store.get(store, [])) != count:
            fail("macro placement", f"{store} has {len(by_store.get(store, []))} macros, not {count}")

    middle = (core[1] + core[3]) / 2
    for instance in macros:
        name = instance.getName()
        box = boxes[name]
        orientation = instance.getOrient()
        pins_west = orientation in PINS_WEST
        if instance.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            fail("macro placement", f"{name} is not fixed")
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            fail("macro placement", f"{name} leaves the core")
        if (instance.getBBox().xMin() - core_box.xMin()) % site.getWidth():
            fail("macro placement", f"{name} is off the site grid")
        for pin in instance.getITerms():
            if pin.getSigType() in ("POWER", "GROUND"):
                continue
            pin_box = pin.getBBox()
            if ((pin_box.yMin() + pin_box.yMax()) // 2 - track_origin) % track_pitch:
                fail("macro placement", f"{name}/{pin.getMTerm().getName()} is off the M4 tracks")
                break

        # Orientation and pin side
        upper = (box[1] + box[3]) / 2 > middle
        flipped = orientation in ("MX", "R180")
        if upper == flipped:
            fail("macro orientation", f"{name} is {orientation} in the {'north' if upper else 'south'} half")
        if name.startswith("u_est_mem") and not pins_west:
            fail("macro orientation", f"{name} pins face east, not west")
        if name.startswith("u_wgt_mem") and pins_west:
            fail("macro orientation", f"{name} pins face west, not east")
        if name.startswith("u_re_buffer"):
            edge = box[3] if upper else box[1]
            if abs(edge - (core[3] if upper else core[1])) > 1e-6:
                fail("macro edges", f"{name} is not flush with the {'north' if upper else 'south'} core edge")

        # Edges, channels and stacks
        site_width = site.getWidth() / dbu
        everywhere = (-math.inf, -math.inf, math.inf, math.inf)
        for side in ("west", "east", "south", "north"):
            gap = clearance(box, side, boxes.values(), core)
            stacked = side in ("south", "north") and clearance(box, side, boxes.values(), everywhere) < CHANNEL
            if stacked and gap < stack_gap - 1e-6:
                fail("macro stacks", f"{name} {side} edge lies {gap:.2f} um from the macro stacked on it, "
                     f"less than {stack_gap} um")
            elif not stacked and site_width <= gap < CHANNEL:
                fail("macro edges", f"{name} {side} edge lies {gap:.2f} um from its neighbour")
        pin_side = "west" if pins_west else "east"
        if clearance(box, pin_side, boxes.values(), core) < CHANNEL:
            fail("macro channels", f"{name} pins face less than {CHANNEL} um of channel")

    # Keep-outs
    halos = [(box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y) for box in boxes.values()]

    def overlaps(box, halo):
        return box[0] < halo[2] and box[2] > halo[0] and box[1] < halo[3] and box[3] > halo[1]

    for row in block.getRows():
        row_box = tuple(value / dbu for value in (row.getBBox().xMin(), row.getBBox().yMin(),
                                                  row.getBBox().xMax(), row.getBBox().yMax()))
        if any(overlaps(row_box, halo) for halo in halos):
            fail("keep-outs", f"row {row.getName()} reaches into a macro halo")
    for instance in block.getInsts():
        if instance.getMaster().getType() == "BLOCK" or not instance.isPlaced():
            continue
        box = instance.getBBox()
        cell_box = tuple(value / dbu for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        if any(overlaps(cell_box, halo) for halo in halos):
            fail("keep-outs", f"{instance.getName()} is placed in a macro halo")
    return core


def check_utilization(values, block, core, dbu):
    cells = 0
    macros = 0
    for instance in block.getInsts():
        master = instance.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.getType() == "BLOCK":
            macros += area
        elif master.getType() == "CORE" and not FLOW_CELLS.match(instance.getName()):
            cells += area
    utilization = (cells + macros) / ((core[2] - core[0]) * (core[3] - core[1]))
    target = float(setting(values, "FLOORPLAN_UTILIZATION"))
    print(f"check_floorplan.py: utilization {100 * utilization:.1f}% of the core "
          f"({cells:.0f} um2 of cells, {macros:.0f} um2 of macros)")
    if abs(utilization - target) > UTILIZATION_TOLERANCE:
        fail("utilization", f"{100 * utilization:.1f}% is not within {100 * UTILIZATION_TOLERANCE:.0f} points "
                            f"of {100 * target:.0f}%")


def check_chains(block, chain_path):
    with open(chain_path) as handle:
        chains = json.load(handle)["chains"]
    if len(chains) != CORE_CHAINS + 1:
        fail("scan chains", f"{len(chains)} chains, not {CORE_CHAINS + 1}")
    scan_enable = block.findBTerm("scan_en").getNet()
    seen = {}
    for chain in chains:
        index = chain["index"]
        clock = "clk" if index < CORE_CHAINS else "host_clk"
        registers = chain["registers"]
        if chain["clock"] != clock:
            fail("scan chains", f"chain {index} is listed on {chain['clock']}, not {clock}")
        if not registers or len(registers) > CHAIN_LIMIT:
            fail("scan chains", f"chain {index} holds {len(registers)} registers, not 1 to {CHAIN_LIMIT}")
            continue
        previous = block.findBTerm(f"scan_in[{index}]").getNet()
        for name in registers:
            instance = block.findInst(name)
            if instance is None or not instance.getMaster().getName().startswith("SDFH"):
                fail("scan chains", f"chain {index} names {name}, which is not a scan register")
                previous = None
                continue
            seen[name] = seen.get(name, 0) + 1
            source = clock_source(instance)
            if source != clock:
                fail("scan chains", f"chain {index} mixes in {name}, clocked from {source}")
            if previous is None or previous not in upstream(instance.findITerm("SI").getNet()):
                fail("scan chains", f"chain {index} is not stitched in order at {name}")
            previous = instance.findITerm("QN").getNet()
        if previous not in upstream(block.findBTerm(f"scan_out[{index}]").getNet()):
            fail("scan chains", f"scan_out[{index}] is not driven by the last register of chain {index}")
        if "meta_q" in registers[-1]:
            fail("scan chains", f"chain {index} ends on the synchronizer first stage {registers[-1]}")
    for instance in block.getInsts():
        master = instance.getMaster().getName()
        if master.startswith("SDFH"):
            if seen.get(instance.getName(), 0) != 1:
                fail("scan chains", f"{instance.getName()} is in {seen.get(instance.getName(), 0)} chains")
            if scan_enable not in upstream(instance.findITerm("SE").getNet()):
                fail("scan chains", f"{instance.getName()}/SE is not on scan_en")
        elif re.match(r"^(DFF|SDFL|DHL|DLL)", master):
            fail("scan chains", f"{instance.getName()} is a {master}, which no chain holds")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb", help="placed database")
    parser.add_argument("chains", help="scan chain list written by the flow")
    parser.add_argument("settings", nargs="+", help="flow settings (ORFS vars.sh); later files override")
    args = parser.parse_args()

    values = read_settings(args.settings)
    tech = Tech()
    design = Design(tech)
    design.readDb(args.odb)
    block = design.getBlock()
    database = design.getDb()
    dbu = block.getDbUnitsPerMicron()

    check_settings(values, block, dbu)
    check_pins(block, dbu)
    core = check_macros(values, block, database, dbu)
    check_utilization(values, block, core, dbu)
    check_chains(block, args.chains)

    for line in failures:
        print(f"FAIL {line}")
    if failures:
        sys.exit(f"check_floorplan.py: {len(failures)} failures")
    print("check_floorplan.py: floorplan, pins, macros, keep-outs, utilization and scan chains hold")


if __name__ == "__main__":
    main()
